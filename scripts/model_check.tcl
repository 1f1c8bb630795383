# ============================================================================
# model_check.tcl
# Port timing of the block through one view
# ============================================================================

source flow/handoff_common.tcl

set mode   $::env(MODEL_MODE)
set corner $::env(MODEL_CORNER)
set view   $::env(MODEL_VIEW)
set work   $::env(MODEL_WORK)
set late   [expr {[info exists ::env(MODEL_LATE)] ? $::env(MODEL_LATE) : "$handoff/stresa_mfnr_${mode}_$corner.lib"}]
set early  [expr {[info exists ::env(MODEL_EARLY)] ? $::env(MODEL_EARLY) : "$handoff/stresa_mfnr_${mode}_${corner}_early.lib"}]

read_corner_libraries $corner

set commands [sdc_commands $handoff/stresa_mfnr_$mode.sdc]

# ----------------------------------------------------------------------------
# Netlist with the block's own constraints
# ----------------------------------------------------------------------------

# The netlist view is the sign-off's port timing: the routed netlist and
# its SPEF under the resolved constraints as they stand, reference pins
# included. It also writes the reference arrivals for the other views.
if {$view eq "netlist"} {
  read_verilog $handoff/stresa_mfnr.v
  link_design stresa_mfnr
  read_block_spef $handoff/stresa_mfnr_$corner.spef
  read_sdc $handoff/stresa_mfnr_$mode.sdc
  update_arrivals

  # OpenSTA takes a reference pin's latest arrival for a -max port delay and
  # its earliest for a -min one, at inputs and outputs alike, and credits no
  # common path against it. The context view shows the same slack with
  # these arrivals as plain delays.
  set references {}
  foreach command $commands {
    if {[regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> reference]} {
      dict set references $reference 1
    }
  }
  set file [open $work/references_${mode}_$corner.tsv w]
  foreach reference [dict keys $references] {
    foreach side {min max} {
      set time [pin_arrival [get_pins $reference] rise $side]
      if {$time eq ""} {
        error "no $side clock arrival at $reference"
      }
      puts $file [join [list $reference $side [format %.4f $time]] \t]
    }
  }
  close $file
}

# ----------------------------------------------------------------------------
# Model or netlist in the chip's context
# ----------------------------------------------------------------------------

# The chip sees the block's ports only. Its clocks are ideal at the ports
# and propagated, and each port delay that counts from a reference pin
# becomes a delay from the port's clock, shifted by that pin's arrival.
if {$view in {context model}} {
  # The model sits as u_block in a wrapper with the block's own port names.
  # The netlist stays on top, so that its SPEF keeps the port nets, and it
  # keeps every constraint but the port delays, its crossing exceptions
  # too, which the model holds in its arcs.
  if {$view eq "model"} {
    read_liberty -max $late
    read_liberty -min $early
    read_verilog $handoff/model/context.v
    link_design context
    foreach command [context_commands $commands] {
      if {![regexp {^(set_driving_cell|set_load) } $command]} {
        eval $command
      }
    }
  } else {
    read_verilog $handoff/stresa_mfnr.v
    link_design stresa_mfnr
    read_block_spef $handoff/stresa_mfnr_$corner.spef
    read_sdc $handoff/model/stresa_mfnr_$mode.sdc
  }

  # The models carry the block's derates in their arcs.
  if {$view eq "model"} {
    set_timing_derate -early 1.0 -cell_delay [get_cells u_block]
    set_timing_derate -late  1.0 -cell_delay [get_cells u_block]
  }

  set arrivals {}
  set file [open $work/references_${mode}_$corner.tsv]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] reference side time
    dict set arrivals $reference $side $time
  }
  close $file

  foreach command $commands {
    if {![regexp {^(set_input_delay|set_output_delay) ([-\d.]+) (-clock \[get_clocks \{\w+\}\]) (?:(-min|-max) )?(.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
            $command -> kind delay clock side options reference ports]} {
      if {[regexp {^set_(input|output)_delay } $command]} {
        error "port delay without a reference pin: $command"
      }
      continue
    }
    foreach each [expr {$side eq "" ? {-max -min} : $side}] {
      set offset [dict get $arrivals $reference [string range $each 1 end]]
      set plain [expr {$kind eq "set_input_delay" ? $delay + $offset : $delay - $offset}]
      eval $kind $plain $clock $each $options $ports
    }
  }
}

# ----------------------------------------------------------------------------
# Slack, capacitance and transition by port group
# ----------------------------------------------------------------------------

set groups {
  tile_input    from {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
  tile_ready    to   {s_axis_tready}
  stream_output to   {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}
  stream_ready  from {m_axis_tready}
  scan_input    from {scan_in[*]}
  scan_output   to   {scan_out[*]}
  reset         from {core_rst_n fab_rst_n}
}

proc report_figure {context group name value} {
  global view
  set digits [expr {$name eq "capacitance" ? "%.4f" : "%.2f"}]
  set text [expr {$value eq "" ? "none" : [format $digits $value]}]
  puts "model check: $view $context $group $name $text"
}

# The block's pin of a port: the port itself in the netlist, the model's
# pin in the wrapper
proc block_pin {port} {
  global view
  if {$view eq "model"} {
    return [sta::find_pin u_block/[get_full_name $port]]
  }
  return $port
}

proc report_context {context} {
  global groups view
  foreach {group side names} $groups {
    set ports [get_ports $names]
    foreach check {max min} {
      set worst ""
      foreach end [find_timing_paths -$side $ports -path_delay $check -group_path_count 1] {
        if {[$end is_unconstrained]} continue
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      report_figure $context $group [expr {$check eq "max" ? "setup" : "hold"}] $worst
    }

    # The load that a chip driver sees at each input and the transition at
    # the block's pin, and the transition that each output gives the chip
    if {$side eq "from"} {
      set largest ""
      set slowest ""
      foreach port $ports {
        # Every port's net takes the port's name, in the netlist and in the
        # wrapper alike.
        sta::redirect_string_begin
        report_net -digits 4 [get_full_name $port]
        set text [sta::redirect_string_end]
        if {![regexp {Total capacitance: ([\d.]+)(?:-([\d.]+))?} $text -> low high]} {
          error "no capacitance for [get_name $port]"
        }
        set value [expr {$high eq "" ? $low : $high}]
        if {$largest eq "" || $value > $largest} {
          set largest $value
        }
        foreach edge {rise fall} {
          set slew [get_property [block_pin $port] slew_max_$edge]
          if {$slowest eq "" || $slew > $slowest} {
            set slowest $slew
          }
        }
      }
      report_figure $context $group capacitance $largest
      report_figure $context $group transition_input $slowest
    } else {
      # The tied outputs reach the chip as constants, with no arc in the model.
      set top [top_pins]
      foreach extreme {min max} {
        set worst ""
        foreach port $ports {
          foreach edge {rise fall} {
            if {[pin_arrival [dict get $top [get_full_name $port]] $edge $extreme] eq ""} continue
            set slew [get_property $port slew_${extreme}_$edge]
            if {$worst eq "" || ($extreme eq "max" ? $slew > $worst : $slew < $worst)} {
              set worst $slew
            }
          }
        }
        report_figure $context $group [expr {$extreme eq "max" ? "transition_late" : "transition_early"}] $worst
      }
    }
  }
}

# The clock's earliest and latest arrival at the block's sinks, through
# the model's clock tree arcs in the wrapper, and the transition at the
# block's clock pin, which no table is indexed by
proc report_insertion {context} {
  dict for {clock edges} [clock_latencies] {
    dict for {from ends} $edges {
      dict for {to sides} $ends {
        dict for {side value} $sides {
          report_figure $context clock_tree ${clock}_${from}_${to}_$side $value
        }
      }
    }
    foreach source [get_property [get_clocks $clock] sources] {
      set slowest ""
      foreach edge {rise fall} {
        set slew [get_property [block_pin $source] slew_max_$edge]
        if {$slowest eq "" || $slew > $slowest} {
          set slowest $slew
        }
      }
      report_figure $context clock_tree [get_full_name $source]_transition $slowest
    }
  }
}

if {$view eq "netlist"} {
  report_context base
  report_insertion base
  exit
}

# ----------------------------------------------------------------------------
# Contexts
# ----------------------------------------------------------------------------

# Besides the sign-off's drivers and loads (base), two contexts that no
# table was measured at: a second driver cell with loads between the first
# two load points above the sign-off's load (driver), and an ideal edge
# between the last two transition points with loads one interval further
# up (ramp). The clock ports keep the sign-off's driver in all three.
set text [read [set file [open $late]]]
close $file
if {![regexp {lu_table_template\(input_transition\) \{[^\}]*?index_1\("([^"]+)"\)} $text -> values]} {
  error "no input transition axis in $late"
}
set transitions [lmap value [split $values ,] {string trim $value}]
# The load axis is the first index of a clock-to-output table and the
# second of a table from an input.
set axes {}
set pin ""
set arc ""
foreach line [split $text \n] {
  if {[regexp {^\s*(pin|bus)\("([^"]+)"\)} $line -> kind name]} {
    set pin [expr {$kind eq "pin" ? $name : ""}]
    set direction ""
    set arc ""
  }
  regexp {^\s*direction : (\w+);} $line -> direction
  regexp {^\s*timing_type : (\w+);} $line -> arc
  set index [expr {$arc eq "rising_edge" ? "index_1" : $arc eq "combinational" ? "index_2" : ""}]
  if {$pin ne "" && $direction eq "output" && ![dict exists $axes $pin] && $index ne ""
      && [regexp "$index\\(\"(\[^\"\]+)\"\\)" $line -> values]} {
    dict set axes $pin [lmap value [split $values ,] {string trim $value}]
  }
}
if {![dict size $axes]} {
  error "no output load axis in $late"
}

set loads {}
foreach command $commands {
  if {[regexp {^set_load -pin_load ([\d.]+) \[get_ports \{([^\}]+)\}\]$} $command -> load port]} {
    dict set loads $port $load
  }
}

set inputs [lsort -unique [lmap {port entry} [port_clocks $commands] {
  expr {[lindex $entry 0] eq "input" ? $port : [continue]}
}]]

# The geometric mean of two neighbouring points, the first of them the
# given steps above the sign-off's load
proc between_load {port steps} {
  global axes loads
  set axis [dict get $axes $port]
  set load [expr {[dict exists $loads $port] ? [dict get $loads $port] : 0}]
  set first [llength [lmap point $axis {expr {$point <= $load ? $point : [continue]}}]]
  incr first $steps
  if {$first + 1 >= [llength $axis]} {
    error "$port: no load point $steps above the sign-off's $load fF on its axis $axis"
  }
  return [expr {sqrt([lindex $axis $first] * [lindex $axis [expr {$first + 1}]])}]
}

proc drive_ports {skip} {
  global commands
  foreach command $commands {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $command -> port]
        && [lsearch -exact $skip $port] < 0} {
      eval $command
    }
  }
}

set driver BUFx4_ASAP7_75t_R
set ramp [expr {sqrt([lindex $transitions end-1] * [lindex $transitions end])}]

# A driving cell takes precedence over an input transition and cannot be
# taken back, so the ideal edge comes first.
foreach context {ramp base driver} {
  switch $context {
    ramp {
      drive_ports $inputs
      set_input_transition $ramp [get_ports $inputs]
      dict for {port axis} $axes {
        set_load -pin_load [between_load $port 1] [get_ports $port]
      }
    }
    base {
      drive_ports {}
      foreach command $commands {
        if {[string match "set_load *" $command]} {
          eval $command
        }
      }
    }
    driver {
      set_driving_cell -lib_cell $driver -pin Y [get_ports $inputs]
      dict for {port axis} $axes {
        set_load -pin_load [between_load $port 0] [get_ports $port]
      }
    }
  }

  # OpenSTA times a load that changes after the first update on the old
  # reduced parasitics, so the SPEF is read again.
  if {$view eq "context"} {
    read_block_spef $handoff/stresa_mfnr_$corner.spef
  }
  update_arrivals

  # The transitions that a context gives the model's pins must lie inside
  # the axis, so that no table is extrapolated.
  if {$view eq "model" && $context ne "base"} {
    foreach port $inputs {
      foreach edge {rise fall} {
        set slew [get_property [block_pin [get_ports $port]] slew_max_$edge]
        if {$slew <= [lindex $transitions 0] || $slew >= [lindex $transitions end]} {
          error "$context context: $edge transition of $slew ps at $port lies outside the axis $transitions"
        }
      }
    }
  }

  report_context $context
  if {$context eq "base"} {
    report_insertion $context
  }
}
