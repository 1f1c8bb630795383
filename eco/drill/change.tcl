# ============================================================================
# change.tcl
# Tile parity on m_axis_tuser[11] from spare cells
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

proc is_repeater {inst} {
  regexp {^(BUF|INV)} [[$inst getMaster] getName]
}

# The net inside an output port's buffer, or the port's own net where the
# port is driven by logic.
proc output_tap {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc input_tap {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    return [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $net
}

# The register behind a net, through buffers and inverters
proc register_of {net} {
  for {set step 0} {$step < 8} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_repeater $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no register behind [$net getName]"
}

# The number of inverters between a net and the core reset, or -1
proc reset_inversions {net} {
  set inversions 0
  for {set step 0} {$step < 12} {incr step} {
    if {[$net getName] eq "core_reset"} {
      return $inversions
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return -1
    }
    if {[string match INV* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return -1
}

proc net_point {net} {
  mean_point [lmap iterm [$net getITerms] {pin_point $iterm}]
}

# The pin of a net nearest to a point. The reset net is tapped there, so
# that a long wire falls on a new net, which the stage can mend.
proc nearest_pin_point {net point} {
  lassign $point x y
  set best {}
  foreach iterm [$net getITerms] {
    lassign [pin_point $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Taps on the output stream
# ----------------------------------------------------------------------------

set valid [output_tap m_axis_tvalid]
set last  [output_tap m_axis_tlast]
set ready [input_tap m_axis_tready]

set parity_port [[$block findBTerm {m_axis_tuser[11]}] getNet]
set parity_buffer [[driver_of $parity_port] getInst]
if {![string match BUF* [[$parity_buffer getMaster] getName]]} {
  error "m_axis_tuser\[11\] is driven by [$parity_buffer getName], not a buffer"
}
set constant [[$parity_buffer findITerm A] getNet]
puts "m_axis_tuser\[11\]: buffer [$parity_buffer getName], input [$constant getName] from [[[driver_of $constant] getInst] getName]"

# The tvalid register gives the clock leaf and the reset. Its D input is
# traced through buffers to its gate, and the gate input that reaches
# core_reset through buffers and inverters is the reset tap.
set valid_register [register_of $valid]
set clock_leaf [[$valid_register findITerm CLK] getNet]

set data [[$valid_register findITerm D] getNet]
while {[is_repeater [[driver_of $data] getInst]] && [string match BUF* [[[[driver_of $data] getInst] getMaster] getName]]} {
  set data [[[[driver_of $data] getInst] findITerm A] getNet]
}
set reset NULL
foreach iterm [[[driver_of $data] getInst] getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inversions [reset_inversions [$iterm getNet]]
  if {$inversions >= 0} {
    set reset [$iterm getNet]
    set reset_low [expr {$inversions % 2}]
    break
  }
}
if {$reset eq "NULL"} {
  error "no core reset at the gate of [$valid_register getName]"
}
puts "Register [$valid_register getName]: clock [$clock_leaf getName], reset [$reset getName] active [expr {$reset_low ? {low} : {high}}]"
puts "Taps: tvalid [$valid getName], tready [$ready getName], tlast [$last getName]"

# ----------------------------------------------------------------------------
# Parity register and its logic
# ----------------------------------------------------------------------------

set handshake_n [eco_net tile_parity_handshake_n]
set last_n      [eco_net tile_parity_last_n]
set fire        [eco_net tile_parity_fire]
set parity_n    [eco_net tile_parity_n]
set parity      [eco_net tile_parity]
set toggle_n    [eco_net tile_parity_toggle_n]
set next        [eco_net tile_parity_next]

set nand [spare_take nand2 [mean_point [list [net_point $valid] [net_point $ready]]]]
eco_connect $nand A $valid
eco_connect $nand B $ready
eco_connect $nand Y $handshake_n

set inverter [spare_take inv1 [net_point $last]]
eco_connect $inverter A $last
eco_connect $inverter Y $last_n

set nor [spare_take nor2 [mean_point [list [inst_point $nand] [inst_point $inverter]]]]
eco_connect $nor A $handshake_n
eco_connect $nor B $last_n
eco_connect $nor Y $fire

# The register is taken by the centre of its clock leaf, because every sink
# of the leaf is late by the wire that the new sink adds.
set register [spare_take dff [net_point $clock_leaf]]
eco_connect $register CLK $clock_leaf
eco_connect $register QN $parity_n

set output [spare_take inv1 [mean_point [list [inst_point $register] [pin_point [$parity_buffer findITerm A]]]]]
eco_connect $output A $parity_n
eco_connect $output Y $parity
eco_connect $parity_buffer A $parity

set xnor [spare_take xnor2 [mean_point [list [inst_point $nor] [inst_point $output]]]]
eco_connect $xnor A $fire
eco_connect $xnor B $parity
eco_connect $xnor Y $toggle_n

# An active-low reset tap takes an inverter, so the clear is active high.
if {$reset_low} {
  set clear [eco_net tile_parity_reset]
  set reset_inverter [spare_take inv1 [nearest_pin_point $reset [inst_point $register]]]
  eco_connect $reset_inverter A $reset
  eco_connect $reset_inverter Y $clear
} else {
  set clear $reset
}

set gate [spare_take nor2 [mean_point [list [inst_point $xnor] [inst_point $register]]]]
eco_connect $gate A $toggle_n
eco_connect $gate B $clear
eco_connect $gate Y $next
eco_connect $register D $next
