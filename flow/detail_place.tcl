# ============================================================================
# detail_place.tcl
# Electrical repair, legal placement and placed timing
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl

read_stage $::env(STAGE_INPUT)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port meets a buffer of its own at its pin, so that the chip sees the
# load and drive of one known cell across one short wire. Clock ports keep
# their root gates.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Every output gets a driver of its own at its pin, sized for the receiving
# side, so the port's transition is that of one short wire. An output driven
# from deep inside the block (scan_out from its chain's last flop, the stream
# from the drain) otherwise switches at the end of a long wire.
set output_drivers {
  m_axis_*      BUFx4_ASAP7_75t_R
  s_axis_tready BUFx4_ASAP7_75t_R
  scan_out*     BUFx2_ASAP7_75t_R
}

# Inputs get the smallest buffer that drives their first stretch of wire.
# The resets and the test controls fan out over the whole block.
set input_drivers {
  core_rst_n BUFx4_ASAP7_75t_R
  fab_rst_n  BUFx4_ASAP7_75t_R
  scan_en    BUFx4_ASAP7_75t_R
  test_mode  BUFx4_ASAP7_75t_R
  *          BUFx2_ASAP7_75t_R
}

proc port_driver {drivers name} {
  foreach {pattern master} $drivers {
    if {[string match $pattern $name]} {
      return $master
    }
  }
  error "no driver size for port $name"
}

# Inside the core, at the pin
proc pin_site {port master} {
  set core [[ord::get_db_block] getCoreArea]
  set box  [$port getBBox]
  set x    [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y    [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  list [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
       [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
}

# insert_buffer on an output net would put the buffer ahead of the net's
# other loads as well, so an output's buffer is wired by hand and drives the
# port alone. Inputs are wired the same way.
set port_buffers {}
set port_nets {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getName] in $clock_ports || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$port getName] _]

  # An input's loads move to the buffer's output, and the port keeps its
  # net. A first cell left deep inside the block (core_rst_n's inverter 39
  # um in) gives the port an RC net that a lumped pin capacitance in the
  # timing models does not describe.
  if {[$port getIoType] eq "INPUT"} {
    set master   [[ord::get_db] findMaster [port_driver $input_drivers [$port getName]]]
    set buffer   [odb::dbInst_create $block $master port_buffer_$name]
    set core_net [odb::dbNet_create $block ${name}_buffered]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $core_net
    }
    $buffer setLocation {*}[pin_site $port $master]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $core_net
    lappend port_buffers $buffer
    lappend port_nets $net
    continue
  }

  # The core side gives up the port's name, since the netlist writer takes a
  # net of that name for the port itself.
  set master    [[ord::get_db] findMaster [port_driver $output_drivers [$port getName]]]
  set port_name [$net getName]
  $net rename ${name}_core
  set buffer   [odb::dbInst_create $block $master port_buffer_$name]
  set port_net [odb::dbNet_create $block $port_name]
  $buffer setLocation {*}[pin_site $port $master]
  $buffer setPlacementStatus PLACED
  $port disconnect
  $port connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  lappend port_buffers $buffer
}
puts "port buffers: [llength $port_buffers]"

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
global_connect

# The sum-store select cells were held FIRM through global placement beside
# their macro pins, and are legalised with the rest. Spare cells stay fixed.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE" && ![$inst isDoNotTouch]} {
    $inst setPlacementStatus PLACED
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose

# Port buffers stay where they are legalised, at their pins, and keep their
# size through every later repair. An input's port net is held too, so that
# hold repair buffers behind the pin buffer and never ahead of it.
foreach buffer $port_buffers {
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
}
foreach net $port_nets {
  $net setDoNotTouch 1
}

report_design_area
write_stage $::env(STAGE_OUTPUT)

# ----------------------------------------------------------------------------
# Placed timing at the slow corner
# ----------------------------------------------------------------------------

proc slack_summary {clock} {
  set worst [[lindex [find_timing_paths -scenes slow -path_group $clock -group_path_count 1] 0] slack]
  set total 0.0
  foreach end [find_timing_paths -scenes slow -path_group $clock -sort_by_slack \
                 -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [$end slack]}]
  }
  format "%-10s WNS %9.1f ps  TNS %11.1f ps" $clock [sta::time_sta_ui $worst] [sta::time_sta_ui $total]
}

estimate_parasitics -placement
set report [file join $::env(FLOW_REPORTS) placed_timing_slow.rpt]
file mkdir $::env(FLOW_REPORTS)

report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report
report_checks -scenes slow -path_delay max -format end -group_path_count 20 >> $report
report_tns >> $report
report_wns >> $report
set summary [open $report a]
puts $summary "\nSlack by clock, slow corner"
foreach clock {core_clk fab_clk} {
  puts $summary [slack_summary $clock]
}
close $summary
