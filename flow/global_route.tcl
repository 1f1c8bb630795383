# ============================================================================
# global_route.tcl
# Global routing and repair on routed estimates
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/tree_common.tcl

read_tree_stage $::env(STAGE_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

# ----------------------------------------------------------------------------
# Margins around the grid's M3 via pads
# ----------------------------------------------------------------------------

# The technology LEF lets the router end a wire 18 nm from a side or run it
# 18 nm from a pad's short end, while the kit's rules ask 25 nm between an
# edge of 36 nm or less and a longer one (M3.S.2). The grid's via stacks
# leave 34 nm tall M3 pads across the vertical tracks, so each pad is
# covered by a routing blockage 7 nm larger on every side, and the router's
# 18 nm to the blockage keeps 25 nm to the pad. final.tcl removes them.
set block      [ord::get_db_block]
set pad_layer  [[ord::get_db_tech] findLayer M3]
set pad_margin [expr {round(0.007 * [$block getDbUnitsPerMicron])}]
set pad_count  0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        continue
      }
      set via [$shape getBlockVia]
      if {$via eq "NULL"} {
        set via [$shape getTechVia]
      }
      lassign [$shape getViaXY] via_x via_y
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne $pad_layer} {
          continue
        }
        odb::dbObstruction_create $block $pad_layer \
          [expr {$via_x + [$box xMin] - $pad_margin}] [expr {$via_y + [$box yMin] - $pad_margin}] \
          [expr {$via_x + [$box xMax] + $pad_margin}] [expr {$via_y + [$box yMax] + $pad_margin}]
        incr pad_count
      }
    }
  }
}
puts "Routing blockages over $pad_count M3 via pads of the grid"

# ----------------------------------------------------------------------------
# First route
# ----------------------------------------------------------------------------

routing_layers
pin_access
global_route -congestion_iterations 50 -verbose -resistance_aware \
  -congestion_report_file [file join $::env(FLOW_REPORTS) congestion.rpt]

estimate_parasitics -global_routing
set summary [timing_lines "After global routing"]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
# Hold is repaired at both corners in one pass, the shift-mode paths from
# the reset ports included, because the flow SDC times them. A pass over
# about 1,000 endpoints at the routed estimate ran for over half an hour
# without finishing, so it is bounded. The ECO closes what is left on
# extracted parasitics, which read fast-corner hold about 50 ps better than
# this estimate does.
repair_timing -setup -setup_margin 5 -repair_tns 100

# Power recovery on the routed estimate, as after the tree, with electrical
# and setup repair behind it
repair_timing -recover_power 100
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100

repair_timing -hold -hold_margin 8 -max_buffer_percent 5 -max_passes 2
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file [file join $::env(FLOW_REPORTS) congestion_repair.rpt]

check_placement -verbose
estimate_parasitics -global_routing
lappend summary {*}[timing_lines "After repair"]

# ASAP7's technology LEF states no antenna rules, so this check has nothing
# to find and no diode is inserted.
check_antennas

write_stage $::env(STAGE_OUTPUT)

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

write_lines global_route.rpt $summary
set report [file join $::env(FLOW_REPORTS) global_route.rpt]
report_design_area
report_clock_skew >> $report
report_checks -scenes slow -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $report
report_checks -scenes fast -path_delay min -group_path_count 3 -fields {slew capacitance fanout} >> $report
