# ==========================================================================
# Makefile
# Build, test and sign-off targets for stresa_mfnr
# ==========================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
CONFIG       := signoff/stresa_mfnr.toml
SIGNOFF_JOBS ?= 4

.PHONY: all ci model-test cases-check bench early signoff own-checks slvt-share \
        slvt-share-fault grid-share grid-share-fault reset-four-state reset-four-state-fault clean

all: ci

include flow/flow.mk

# --------------------------------------------------------------------------
# Reference model and test inputs
# --------------------------------------------------------------------------

model-test:
	$(PYTHON) -m unittest -v model/test_mfnr_model.py

# The committed cases must equal a fresh run of their generator.
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	$(PYTHON) tests/gen_cases.py --out build/cases
	diff -r -x README build/cases tests/cases

# --------------------------------------------------------------------------
# Sign-off groups run in CI
# --------------------------------------------------------------------------

bench: flow-platform
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci_bench

early: $(FLOW_PLACED_ODB)
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_PLACED_ODB) \
	    --out build/signoff/ci_early

ci: model-test cases-check bench flow-ci early floorplan-check floorplan-check-fault

# --------------------------------------------------------------------------
# Full sign-off
# --------------------------------------------------------------------------

# The feed points in the sign-off configuration are generated from the
# grid. power-sources writes them in place; the check fails when the
# committed ones differ from a fresh copy.
PDN_ODB := $(FLOW_BUILD)/4_pdn.odb

.PHONY: power-sources power-sources-check

power-sources: $(PDN_ODB)
	$(OPENROAD_PYTHON) scripts/power_sources.py $< $(CONFIG)

power-sources-check: $(PDN_ODB)
	mkdir -p build/signoff
	cp $(CONFIG) build/signoff/power_sources.toml
	$(OPENROAD_PYTHON) scripts/power_sources.py $< build/signoff/power_sources.toml
	diff $(CONFIG) build/signoff/power_sources.toml

# Every check runs even where an earlier one fails, and the target fails
# if any of them did.
signoff: flow-final
	status=0; \
	$(MAKE) power-sources-check || status=1; \
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# --------------------------------------------------------------------------
# Integration views
# --------------------------------------------------------------------------

HANDOFF_DIR     := build/handoff
HANDOFF_CORNERS := SS TT FF

.PHONY: handoff $(HANDOFF_CORNERS:%=handoff-%)

handoff: $(HANDOFF_CORNERS:%=handoff-%)

# A corner to each session, so each Liberty view has its own delays.
$(HANDOFF_CORNERS:%=handoff-%): handoff-%: $(FLOW_FINAL_ODB) $(FLOW_FINAL_GDS)
	HANDOFF_CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) openroad -no_splash -threads 1 -exit flow/handoff.tcl

# --------------------------------------------------------------------------
# The project's own checks of targets that the sign-off does not measure
# --------------------------------------------------------------------------

own-checks: slvt-share slvt-share-fault grid-share grid-share-fault \
            reset-four-state reset-four-state-fault scan-shift scan-shift-fault \
            clock-tree-figures clock-tree-figures-fault gds-layers gds-layers-fault \
            idle-power idle-power-fault

OPENROAD_PYTHON = openroad -python -no_splash -exit

slvt-share: $(FLOW_FINAL_ODB)
	$(OPENROAD_PYTHON) scripts/slvt_share.py $<

# Before the threshold swap the placed block holds about 35% SLVT cells, so
# the check must reject that database.
slvt-share-fault: $(FLOW_DETAIL_ODB)
	! $(OPENROAD_PYTHON) scripts/slvt_share.py $<

grid-share: $(FLOW_FINAL_ODB)
	$(OPENROAD_PYTHON) scripts/grid_share.py $<

# The share check must reject a grid whose M7 straps are doubled.
grid-share-fault: $(FLOW_VT_ODB)
	$(OPENROAD_PYTHON) tests/faults/wide_grid.py $< build/flow/wide_grid.odb
	! $(OPENROAD_PYTHON) scripts/grid_share.py build/flow/wide_grid.odb

RESET_SIM = build/reset_sim

reset-four-state:
	tests/reset/run_reset.sh $(RESET_SIM)/rtl

# With m_axis_tready low after reset, a drain whose m_axis_tvalid has no
# reset leaves it X until the first bin, so the run must report it.
reset-four-state-fault:
	mkdir -p $(RESET_SIM)/fault_rtl
	sed -f tests/faults/drain_valid_reset.sed rtl/mfnr_drain.sv > $(RESET_SIM)/fault_rtl/mfnr_drain.sv
	! cmp -s rtl/mfnr_drain.sv $(RESET_SIM)/fault_rtl/mfnr_drain.sv
	tests/reset/run_reset.sh $(RESET_SIM)/fault $(RESET_SIM)/fault_rtl/mfnr_drain.sv; test $$? -eq 1
	grep -qE '^m_axis_tvalid +[1-9]' $(RESET_SIM)/fault/run.log

# --------------------------------------------------------------------------
# Idle power
# --------------------------------------------------------------------------

.PHONY: idle-power idle-power-fault

IDLE_NETLIST    ?= $(FLOW_FINAL_NETLIST)
IDLE_ODB        ?= $(FLOW_FINAL_ODB)
IDLE_PARASITICS ?= rcx
IDLE_POWER       = $(PYTHON) scripts/idle_power.py --netlist $(IDLE_NETLIST) --odb $(IDLE_ODB) \
                   --parasitics $(IDLE_PARASITICS)

idle-power: $(IDLE_NETLIST) $(IDLE_ODB)
	$(IDLE_POWER) --out build/idle_power

# The workload's own window given as the idle activity must reach the power
# figures and fail on the ratio (100%), not stop on an error.
idle-power-fault: $(IDLE_NETLIST) $(IDLE_ODB)
	$(IDLE_POWER) --out build/idle_power/fault --idle-run +test=workload --idle-window 2000 5000; \
	    test $$? -eq 1
	grep -q '^FAIL idle power is 100.0% of full load' build/idle_power/fault/report.txt
	! grep -q '^ERROR' build/idle_power/fault/report.txt

# --------------------------------------------------------------------------
# Clock tree figures and upper layers
# --------------------------------------------------------------------------

.PHONY: clock-tree-figures clock-tree-figures-fault gds-layers gds-layers-fault

CLOCK_ODB      ?= $(FLOW_FINAL_ODB)
CLOCK_CORNERS  := SS TT FF
CLOCK_FIGURES   = openroad -no_splash -threads 1 -exit scripts/clock_tree_figures.tcl

# Each corner is its own openroad run, so make -j 3 takes them in parallel.
clock-tree-figures: $(CLOCK_CORNERS:%=clock-tree-figures-%)

.PHONY: $(CLOCK_CORNERS:%=clock-tree-figures-%)
$(CLOCK_CORNERS:%=clock-tree-figures-%): clock-tree-figures-%: $(CLOCK_ODB)
	CLOCK_CORNER=$* CLOCK_ODB=$< CLOCK_REPORT=build/clock_tree/$*.rpt $(CLOCK_FIGURES)

# The placed block has no tree, so its root net reaches every sink and the
# figures at FF, the fastest corner, are far over the limits. The run must
# end on those limits (status 1), not on an error.
clock-tree-figures-fault: $(FLOW_VT_ODB)
	mkdir -p build/clock_tree/fault
	status=0; CLOCK_CORNER=FF CLOCK_ODB=$< CLOCK_ESTIMATE=1 CLOCK_REPORT=build/clock_tree/fault/FF.rpt \
	    $(CLOCK_FIGURES) > build/clock_tree/fault/FF.log 2>&1 || status=$$?; \
	    tail -n 25 build/clock_tree/fault/FF.log; test $$status -eq 1
	grep -q '^FAIL insertion' build/clock_tree/fault/FF.rpt
	grep -q '^FAIL skew' build/clock_tree/fault/FF.rpt

LAYERS_GDS     ?= $(FLOW_FINAL_GDS)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

gds-layers: $(LAYERS_GDS)
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $<

# One M8 square added to the top cell must fail the check on M8 alone.
gds-layers-fault: $(LAYERS_GDS)
	mkdir -p build/gds_layers
	$(KLAYOUT_PYTHON) tests/faults/upper_metal_gds.py $< build/gds_layers/upper_metal.gds
	status=0; $(KLAYOUT_PYTHON) scripts/gds_layers.py build/gds_layers/upper_metal.gds \
	    > build/gds_layers/upper_metal.log || status=$$?; \
	    cat build/gds_layers/upper_metal.log; test $$status -eq 1
	grep -q '^FAIL M8 ' build/gds_layers/upper_metal.log
	! grep -v '^FAIL M8 ' build/gds_layers/upper_metal.log | grep -q '^FAIL'

# --------------------------------------------------------------------------
# Layout picture
# --------------------------------------------------------------------------

.PHONY: layout-picture

PICTURE_ODB ?= $(FLOW_FINAL_ODB)
PICTURE_PNG ?= runs/routed_layout.png

layout-picture: $(PICTURE_ODB)
	mkdir -p build/picture
	$(OPENROAD_PYTHON) scripts/unit_boxes.py $< build/picture/boxes.tsv
	$(KLAYOUT_PYTHON) scripts/unit_picture.py build/picture/boxes.tsv $(PICTURE_PNG)

# --------------------------------------------------------------------------
# Scan shift simulation
# --------------------------------------------------------------------------

.PHONY: scan-shift scan-shift-fault

SCAN_NETLIST    ?= $(FLOW_FINAL_NETLIST)
SCAN_CHAINS_TSV ?= $(FLOW_BUILD)/scan_chains.tsv
SCAN_ORDER_TSV  ?= $(FLOW_BUILD)/scan_order.tsv
SCAN_BUILD      := build/scan_shift
SCAN_SHIFT       = $(PYTHON) scripts/scan_shift.py

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS_TSV) $(SCAN_ORDER_TSV) $(FLOW_PLATFORM)
	$(SCAN_SHIFT) $(SCAN_NETLIST) $(SCAN_CHAINS_TSV) $(SCAN_ORDER_TSV) --build $(SCAN_BUILD)/netlist

# With one stage of chain 3 bypassed, the run must end on its mismatches
# (status 1) with that chain failing and every other passing.
scan-shift-fault: $(SCAN_NETLIST) $(SCAN_CHAINS_TSV) $(SCAN_ORDER_TSV) $(FLOW_PLATFORM)
	$(PYTHON) tests/faults/broken_chain.py $(SCAN_NETLIST) $(SCAN_ORDER_TSV) \
	    $(SCAN_BUILD)/broken_chain.v --chain 3
	status=0; $(SCAN_SHIFT) $(SCAN_BUILD)/broken_chain.v $(SCAN_CHAINS_TSV) $(SCAN_ORDER_TSV) \
	    --build $(SCAN_BUILD)/broken_chain > $(SCAN_BUILD)/broken_chain.log 2>&1 || status=$$?; \
	    cat $(SCAN_BUILD)/broken_chain.log; test $$status -eq 1
	grep -Eq '^chain +3 .* FAIL ' $(SCAN_BUILD)/broken_chain.log
	grep -q '^scan shift: FAIL, 1 of ' $(SCAN_BUILD)/broken_chain.log

clean:
	rm -rf build/*
