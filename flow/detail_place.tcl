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

# Every port meets a buffer or inverter, so that its load and drive are those
# of one known cell. Stitching joins the scan ports straight to flops, and
# buffer_ports skips inputs under case analysis, so each bare port gets a
# buffer here by name. Clock ports keep their root gates.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc bare_port {port} {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# insert_buffer on an output net would put the buffer ahead of the net's
# other loads as well, so an output's buffer is wired by hand and drives the
# port alone.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set port_buffers  0
foreach port [$block getBTerms] {
  if {[$port getName] in $clock_ports || ![bare_port $port]} {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$port getName] _]
  set net  [$port getNet]
  if {[$port getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
      -buffer_name port_buffer_$name -net_name ${name}_buffered
  } else {
    # The core side gives up the port's name, since the netlist writer
    # takes a net of that name for the port itself.
    set port_name [$net getName]
    $net rename ${name}_core
    set buffer   [odb::dbInst_create $block $buffer_master port_buffer_$name]
    set port_net [odb::dbNet_create $block $port_name]
    lassign [[lindex [$net getITerms] 0] getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $port disconnect
    $port connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  incr port_buffers
}
puts "port buffers: $port_buffers"

# ----------------------------------------------------------------------------
# Repair and legalisation
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
global_connect

# The sum-store select cells were held FIRM through global placement beside
# their macro pins, and are legalised with the rest.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose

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
