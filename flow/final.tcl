# ============================================================================
# final.tcl
# Fill, netlist and DEF for the GDS
# ============================================================================

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/tree_common.tcl

read_tree_stage $::env(STAGE_INPUT)

# The routing blockages over the grid's M3 via pads served the router only.
set block [ord::get_db_block]
set blockages [$block getObstructions]
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
puts "Removed [llength $blockages] routing blockages"

# Filler cells only: decap cells placed after routing can break spacing to
# the wires above them.
set fillers [lsearch -all -inline -glob $::env(FILL_CELLS) FILLER*]
filler_placement $fillers
global_connect
check_placement -verbose

# A net that carries a port's name but not that port is written as the port
# itself, which joins two drivers. Such a net is renamed before the netlist
# is written.
set block [ord::get_db_block]
foreach port [$block getBTerms] {
  set named [$block findNet [$port getName]]
  if {$named ne "NULL" && $named ne [$port getNet]} {
    $named rename [$port getName]_core
    puts "Net [$port getName] renamed, it is not the port's net"
  }
}

write_final_views $::env(STAGE_OUTPUT) $::env(FINAL_DEF)
