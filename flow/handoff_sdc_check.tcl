# ============================================================================
# handoff_sdc_check.tcl
# Hand-off constraints read in a fresh OpenSTA session
# ============================================================================

source flow/handoff_common.tcl

set sdc $::env(HANDOFF_SDC)

read_corner_libraries SS
read_verilog $handoff/stresa_mfnr.v
link_design stresa_mfnr

# Any warning or error while the parasitics and constraints are read fails
# the check: OpenSTA only warns on a name that matches nothing.
sta::redirect_string_begin
set failed [catch {
  read_block_spef $handoff/stresa_mfnr_SS.spef
  read_sdc $sdc
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
} message]
set report [sta::redirect_string_end]

# The spare registers' clocks are tied low by design, so a list of
# unclocked register pins that names them alone is no finding. Any other
# pin in the list keeps the whole warning.
set spare_pin {^  spare_g[0-9]+_dff_[0-9]+/CLK$}
if {[regexp {Warning: There are ([0-9]+) unclocked register/latch pins\.\n((?:  [^\n]*\n?)*)} $report block count pins]} {
  set listed [split [string trimright $pins \n] \n]
  if {[llength $listed] == $count && [llength [lsearch -all -inline -not -regexp $listed $spare_pin]] == 0} {
    set report [string map [list $block ""] $report]
    puts "sdc check: note: $count unclocked pins, every one a tied spare register's clock"
  }
}
puts $report

set problems [regexp -all -line {^(\[?)(Warning|WARNING|Error|ERROR)} $report]
if {$failed} {
  puts "sdc check: FAIL $sdc: $message"
  exit 1
}
if {$problems || [string trim $report] ne ""} {
  puts "sdc check: FAIL $sdc: [llength [split [string trim $report] \n]] lines of warnings or findings"
  exit 1
}
puts "sdc check: PASS $sdc reads cleanly with the netlist and SPEF"
