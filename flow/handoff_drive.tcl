# ============================================================================
# handoff_drive.tcl
# Port drive delays at the pins of a written model
# ============================================================================

source flow/handoff_common.tcl

set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set work   $handoff/model

# The chip's driver reaches a model pin through a lumped load, the pin's
# capacitance, where the netlist has the routed port net. The delay at the
# pin in this context is what the model's arcs must leave out.
read_corner_libraries $corner
read_liberty $work/stresa_mfnr_${mode}_${corner}_writer.lib
read_verilog $work/context.v
link_design context

set commands [sdc_commands $handoff/stresa_mfnr_$mode.sdc]
foreach command [context_commands $commands] {
  eval $command
}
set clocks [port_clocks $commands]
dict for {port entry} $clocks {
  lassign $entry direction clock
  set_${direction}_delay 0 -clock [get_clocks $clock] [get_ports $port]
}
update_arrivals

set out [open $work/stresa_mfnr_${mode}_${corner}_drive.tsv w]
foreach port [lsort -unique [concat [dict keys $clocks] core_clk fab_clk]] {
  if {[get_property [get_ports $port] direction] ne "input"} continue
  set pin [sta::find_pin u_block/$port]
  foreach edge {rise fall} {
    foreach side {min max} {
      set time [pin_arrival $pin $edge $side]
      if {$time ne ""} {
        puts $out [join [list $port $edge $side [format %.4f $time]] \t]
      }
    }
  }
}
close $out
