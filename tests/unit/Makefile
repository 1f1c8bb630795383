# ============================================================================
# Makefile
# Unit tests of the Wiener lane and sum store
# ============================================================================

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD     := $(ROOT)/build/unit_lane
PYTHON    ?= python3
VERILATOR ?= verilator
JOBS      ?= 4
SEED      ?= 1
TILES     ?= 60
FLOW_HOME ?= /opt/orfs/flow

VERILATOR_FLAGS := --binary --timing --assert -j $(JOBS) --timescale 1ns/1ps -Wall -Wno-fatal \
                   -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-BLKSEQ -Wno-PROCASSINIT

WIENER_SOURCES := $(ROOT)/rtl/mfnr_pkg.sv \
                  $(ROOT)/rtl/mfnr_wiener_compress.sv \
                  $(ROOT)/rtl/mfnr_wiener_multiply.sv \
                  $(ROOT)/rtl/mfnr_wiener_scale.sv \
                  $(ROOT)/rtl/mfnr_wiener_square.sv \
                  $(ROOT)/rtl/mfnr_wiener_normalise.sv \
                  $(ROOT)/rtl/mfnr_wiener_weight.sv \
                  $(ROOT)/rtl/mfnr_wiener.sv \
                  $(ROOT)/tests/unit/wiener_tb.sv

STORE_SOURCES := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
                 $(ROOT)/tests/models/ICGx1_ASAP7_75t_R.sv \
                 $(ROOT)/rtl/mfnr_clock_gate.sv \
                 $(ROOT)/rtl/mfnr_sram_256x128.sv \
                 $(ROOT)/rtl/mfnr_sum_store.sv \
                 $(ROOT)/tests/unit/sum_store_tb.sv

.PHONY: all wiener sum_store dft_netlist clean

all: wiener sum_store

# ----------------------------------------------------------------------------
# Wiener lane
# ----------------------------------------------------------------------------

$(BUILD)/wiener/Vwiener_tb: $(WIENER_SOURCES)
	mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module wiener_tb -Mdir $(BUILD)/wiener \
	    $(WIENER_SOURCES) > $(BUILD)/wiener_build.log 2>&1 || (cat $(BUILD)/wiener_build.log; false)

wiener: $(BUILD)/wiener/Vwiener_tb
	$(PYTHON) $(ROOT)/tests/unit/gen_wiener_vectors.py --out $(BUILD)/vectors --seed $(SEED) --tiles $(TILES)
	$(BUILD)/wiener/Vwiener_tb +vectors=$(BUILD)/vectors | tee $(BUILD)/wiener.log
	grep -q "^PASS wiener_tb" $(BUILD)/wiener.log

# ----------------------------------------------------------------------------
# Sum store
# ----------------------------------------------------------------------------

$(BUILD)/sum_store/Vsum_store_tb: $(STORE_SOURCES)
	mkdir -p $(BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) -Wno-MULTIDRIVEN -Wno-WIDTHEXPAND -Wno-LATCH -Wno-INITIALDLY \
	    --top-module sum_store_tb -Mdir $(BUILD)/sum_store \
	    $(STORE_SOURCES) > $(BUILD)/sum_store_build.log 2>&1 || (cat $(BUILD)/sum_store_build.log; false)

sum_store: $(BUILD)/sum_store/Vsum_store_tb
	$(BUILD)/sum_store/Vsum_store_tb | tee $(BUILD)/sum_store.log
	grep -q "^PASS sum_store_tb" $(BUILD)/sum_store.log

# ----------------------------------------------------------------------------
# Row and column DFTs against their synthesised netlist (Icarus)
# ----------------------------------------------------------------------------

# Not in all: it needs build/flow/1_synth.v (make flow-synth)
NETLIST ?= $(ROOT)/build/flow/1_synth.v

dft_netlist:
	$(PYTHON) $(ROOT)/tests/unit/dft_netlist_run.py --netlist $(NETLIST) --out $(ROOT)/build/unit_dft_netlist

clean:
	rm -rf $(BUILD)
