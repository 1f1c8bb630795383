# ============================================================================
# scan_stitch.tcl
# Sixteen scan chains by domain and placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl

read_stage $::env(STAGE_INPUT)

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc output_net {inst} {
  set output [$inst findITerm QN]
  set net    [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Flops by domain
# ----------------------------------------------------------------------------

set flops [dict create core_clk {} fab_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[llength $clocks] != 1} {
    error "[$inst getName] has [llength $clocks] clocks"
  }
  dict lappend flops [get_property [lindex $clocks 0] name] $inst
}

set core_count  [llength [dict get $flops core_clk]]
set fab_count   [llength [dict get $flops fab_clk]]
set fab_chains  [expr {max(1, round(double($chains) * $fab_count / ($core_count + $fab_count)))}]
set core_chains [expr {$chains - $fab_chains}]
puts "scan stitch: $core_count core_clk flops on $core_chains chains, $fab_count fab_clk flops on $fab_chains chains"

# ----------------------------------------------------------------------------
# Order by placement
# ----------------------------------------------------------------------------

# Flops are taken in a serpentine over horizontal strips of the core and cut
# into chains of equal length, so each chain covers one patch of the die.
proc serpentine {insts strips} {
  set box    [[ord::get_db_block] getCoreArea]
  set bottom [$box yMin]
  set strip  [expr {double([$box dy]) / $strips}]
  set keyed  {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {min($strips - 1, int(($y - $bottom) / $strip))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

proc split_even {insts parts} {
  set total [llength $insts]
  set found {}
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $total / $parts}]
    set last  [expr {($part + 1) * $total / $parts - 1}]
    lappend found [lrange $insts $first $last]
  }
  return $found
}

# A chain may not end on a synchroniser's first stage, whose output would
# then leave the block unsynchronised. Such a flop trades places with the
# one before it.
proc first_stage {inst} {
  string match {*stage?0?*} [$inst getName]
}

proc safe_end {chain} {
  set position [expr {[llength $chain] - 1}]
  while {$position > 0 && [first_stage [lindex $chain $position]]} {
    set chain [lreplace $chain [expr {$position - 1}] $position \
      [lindex $chain $position] [lindex $chain [expr {$position - 1}]]]
    incr position -1
  }
  if {[first_stage [lindex $chain end]]} {
    error "chain ending [[lindex $chain end] getName] can only end on a synchroniser's first stage"
  }
  return $chain
}

set groups {}
foreach {clock count} [list core_clk $core_chains fab_clk $fab_chains] {
  foreach chain [split_even [serpentine [dict get $flops $clock] [expr {2 * $count}]] $count] {
    lappend groups [list $clock $chain]
  }
}

# Chains meet the south-edge scan ports in order of their mean x, so each
# port pair serves the chain nearest it.
proc mean_x {chain} {
  set sum 0
  foreach inst $chain {
    incr sum [lindex [$inst getLocation] 0]
  }
  expr {double($sum) / [llength $chain]}
}

proc port_x {name} {
  lindex [[[ord::get_db_block] findBTerm $name] getFirstPinLocation] 1
}

set groups [lsort -command {apply {{a b} {
  expr {[mean_x [lindex $a 1]] < [mean_x [lindex $b 1]] ? -1 : 1}
}}} $groups]

set ports {}
for {set index 0} {$index < $chains} {incr index} {
  lappend ports [list $index [port_x scan_in\[$index\]]]
}
set ports [lsort -integer -index 1 $ports]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# SDFH has only QN, so every stage inverts. The parity of each chain goes to
# a file for the shift simulation.
set summary {}
set order   {}

# The buffer that held a scan output low keeps its net, which still bears the
# port's name. Left in, the written netlist joins it to the port as a second
# driver, so the buffer and its net are removed.
proc remove_unloaded_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

foreach group $groups port $ports {
  lassign $group clock chain
  lassign $port index pin_x
  if {abs([lindex [[lindex $chain 0] getLocation] 0] - $pin_x) >
      abs([lindex [[lindex $chain end] getLocation] 0] - $pin_x)} {
    set chain [lreverse $chain]
  }
  set chain [safe_end $chain]

  set previous [port_net scan_in\[$index\]]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set output [$block findBTerm scan_out\[$index\]]
  set tied [$output getNet]
  if {$tied ne "NULL"} {
    $output disconnect
    remove_unloaded_net $tied
  }
  $output connect $previous

  set position 0
  foreach inst $chain {
    lappend order [list $index [incr position] [$inst getName]]
  }
  lappend summary [list $index $clock [llength $chain] [expr {[llength $chain] % 2}]]
}

file mkdir [file dirname $::env(SCAN_CHAINS_FILE)]
set file [open $::env(SCAN_CHAINS_FILE) w]
puts $file "chain\tdomain\tlength\tinversions"
foreach row [lsort -integer -index 0 $summary] {
  puts $file [join $row \t]
}
close $file

set file [open $::env(SCAN_ORDER_FILE) w]
puts $file "chain\tposition\tinstance"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $order]] {
  puts $file [join $row \t]
}
close $file

# The tie that held the scan outputs low may now drive nothing.
remove_idle_ties

write_stage $::env(STAGE_OUTPUT)
