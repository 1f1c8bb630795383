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
      eval $command
    }
  } else {
    read_verilog $handoff/stresa_mfnr.v
    link_design stresa_mfnr
    read_block_spef $handoff/stresa_mfnr_$corner.spef
    read_sdc $handoff/model/stresa_mfnr_$mode.sdc
    foreach command $commands {
      if {[string match "set_driving_cell *" $command]} {
        eval $command
      }
    }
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
  update_arrivals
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

proc report_figure {group name value} {
  global view
  set digits [expr {$name eq "capacitance" ? "%.4f" : "%.2f"}]
  set text [expr {$value eq "" ? "none" : [format $digits $value]}]
  puts "model check: $view $group $name $text"
}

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
    report_figure $group [expr {$check eq "max" ? "setup" : "hold"}] $worst
  }

  # The load that a chip driver sees at each input, and the transition that
  # each output gives the chip at the context's load
  if {$side eq "from"} {
    set largest ""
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
    }
    report_figure $group capacitance $largest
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
      report_figure $group [expr {$extreme eq "max" ? "transition_late" : "transition_early"}] $worst
    }
  }
}
