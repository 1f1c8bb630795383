# ============================================================================
# synth.tcl
# Yosys synthesis with inferred clock gates
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Coarse synthesis
# ----------------------------------------------------------------------------

# The DFT accumulators are arrays of registers at constant indices, which the
# slang frontend hands over as memories. memory_share and opt_mem_widen fold
# each into a few wide words, and memory_map then names bit b of word w
# accumulator_*[w][b], which in the RTL is bit b of bin w. The sign-off rtl
# check pairs registers by name, and so compared bin 8 (column) or 4 (row)
# with bin 1. Mapped here, before the memory passes, each bin keeps its name.
select -assert-any mfnr_row_dft$*/accumulator_* mfnr_col_dft$*/accumulator_*
memory_map mfnr_row_dft$*/accumulator_* mfnr_col_dft$*/accumulator_*

# Every module keeps its hierarchy down to this point, so that the cell count
# can be read by module and the multipliers stay inside their own pipelines.
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)

# The lane's partial-product rows carry constant bits, and the zero addends
# of its products are constants too. Kept apart, the compress trees cannot
# fold them and about 7,900 full adders with constant outputs remain, so the
# products and their trees are flattened into the stage that uses them.
select -assert-any *mfnr_wiener_compress*
select -assert-any *mfnr_wiener_multiply*
setattr -mod -unset keep_hierarchy *mfnr_wiener_compress* *mfnr_wiener_multiply*

# opt_clean works within one module, so a port bit that the parent never
# reads keeps its whole cone behind a kept boundary (about 2,200 cells, most
# of them the two unused twiddle products of each row DFT input). -hieropt
# runs opt_hier, which carries unused and constant bits across the
# boundaries. Every module has one instance, so no port is shared.
synth -flatten -hieropt -run coarse:fine {*}$::env(SYNTH_ARGS)

# Without this map the carry chains of every adder become ripple chains, and
# the wide adds of the lane and the DFT accumulators take about 1 ns at SS.
set prefix_adders $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -top $::env(DESIGN_NAME) -hieropt -run fine: {*}$::env(SYNTH_ARGS) -extra-map $prefix_adders

chformal -remove
delete t:\$print
opt -purge

# An unused bit crosses one boundary per opt_hier pass, and the frame bits
# of the tile record cross about ten from the decoder to the lane. Only the
# bit-level netlist shows the unused bits of a wide register, so the passes
# run here, until opt_hier reports no change. The test reads opt_hier's own
# messages, because a pass through a wiring-only unit removes no cell.
for {set pass 0} {$pass < 20} {incr pass} {
  if {![regexp {Disconnected|Replacing} [tee -q -s result.string opt_hier]]} {
    break
  }
  opt -purge
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Gates need the enables that dfflibmap would turn into feedback muxes. The
# test enable is tied low here and joined to scan_en when the chains are
# stitched. Only the always-on logic and the FIFO get inferred gates: behind
# the root gate a second gate level costs the tree about 250 ps of insertion
# delay, and the root gate already stops the datapath while it is idle.
set gated_modules {mfnr_input_fifo$* mfnr_sequencer$* mfnr_sequencer_decoder$* mfnr_sequencer_regions$* mfnr_drain$*}
foreach module $gated_modules {
  select -assert-any $module
}
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size 4 {*}$gated_modules
opt_clean

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

splitnets
yosys rename -wire t:$*DFF*
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# ----------------------------------------------------------------------------
# Logic mapping
# ----------------------------------------------------------------------------

log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
