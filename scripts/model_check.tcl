# ============================================================================
# model_check.tcl
# Block timed by its Liberty model or its routed netlist
# ============================================================================

source flow/handoff_common.tcl

set corner $::env(MODEL_CORNER)
set view   $::env(MODEL_VIEW)
set work   $handoff/model_check

read_corner_libraries $corner

# Both views sit as u_block in the same wrapper, so the context constraints
# name the same ports in both.
if {$view eq "netlist"} {
  read_verilog $handoff/stresa_mfnr.v
} else {
  read_liberty $handoff/stresa_mfnr_func_$corner.lib
}
read_verilog $work/context.v
link_design context

if {$view eq "netlist"} {
  sta::set_path_divider /
  read_spef -path u_block $handoff/stresa_mfnr_$corner.spef
}

# ----------------------------------------------------------------------------
# Context
# ----------------------------------------------------------------------------

# The block's own constraints with their continuation lines joined
set file [open $handoff/stresa_mfnr_func.sdc]
set commands [split [string map [list "\\\n" " "] [read $file]] \n]
close $file

# The chip's tree is taken to deliver each clock to the port at time 0, and
# the chip's own registers at the block's reference register. A budget that
# counts from that register becomes a delay from the port's clock edge: an
# input delay gains the reference's arrival and an output delay loses it,
# late for setup launch and hold capture, early for the other two, as
# OpenSTA takes a reference pin. The arrivals are measured in the netlist
# view and given to the model view.
proc clock_arrival {name} {
  set vertex [lindex [[get_pins u_block/$name] vertices] 0]
  set arrival {}
  foreach side {min max} {
    set times {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      lappend times [[$paths next] arrival]
    }
    $paths finish
    set time [expr {$side eq "min" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}]
    dict set arrival $side [sta::time_sta_ui $time]
  }
  return $arrival
}

set context {}
set derates {}
foreach command $commands {
  if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_case_analysis|set_driving_cell|set_load|set_units)} $command]} {
    lappend context $command
  } elseif {[string match set_timing_derate* $command]} {
    lappend derates $command
  } elseif {[regexp {^(set_max_delay|set_false_path)} $command] && ![regexp {get_(cells|pins|clocks)} $command]} {
    lappend context $command
  }
}
foreach command $context {
  eval $command
}

# The model carries the block's derates in its arcs, so only the netlist
# view applies them.
if {$view eq "netlist"} {
  foreach command $derates {
    eval $command
  }
  report_worst_slack -max
  set arrivals {}
  foreach command $commands {
    if {[regexp -- {-clock \[get_clocks \{(\w+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $command -> clock pin]} {
      if {![dict exists $arrivals $clock]} {
        dict set arrivals $clock [clock_arrival $pin]
      }
    }
  }
  set file [open $work/arrivals_$corner.tcl w]
  puts $file [list set arrivals $arrivals]
  close $file
} else {
  source $work/arrivals_$corner.tcl
}
dict for {clock arrival} $arrivals {
  puts "model check: $clock reference arrival [format %.1f [dict get $arrival min]] ps early,\
        [format %.1f [dict get $arrival max]] ps late"
}

# A delay given without -min or -max stands for both.
set edges {set_input_delay,-max max set_input_delay,-min min set_output_delay,-max min set_output_delay,-min max}
foreach command $commands {
  if {[regexp {^(set_input_delay|set_output_delay) ([-\d.]+) -clock \[get_clocks \{(\w+)\}\] (?:(-min|-max) )?(.*) -reference_pin \[get_pins \{[^\}]+\}\](.*)$} \
         $command -> kind delay clock side before after]} {
    foreach each [expr {$side eq "" ? {-max -min} : $side}] {
      set offset [dict get $arrivals $clock [dict get $edges $kind,$each]]
      set shifted [expr {$kind eq "set_input_delay" ? $delay + $offset : $delay - $offset}]
      eval $kind $shifted -clock [list [get_clocks $clock]] $each $before $after
    }
  }
}

# ----------------------------------------------------------------------------
# Slack by port group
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

foreach {group side names} $groups {
  foreach check {max min} {
    set worst ""
    foreach end [find_timing_paths -$side [get_ports $names] -path_delay $check -group_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    set label [expr {$check eq "max" ? "setup" : "hold"}]
    puts "model check: $view $corner $group $label [expr {$worst eq "" ? "none" : [format %.1f $worst]}]"
  }
}
