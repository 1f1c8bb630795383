# ==========================================================================
# Makefile
# Build, test and sign-off targets for stresa_mfnr
# ==========================================================================

SHELL        := /bin/bash
PYTHON       ?= python3
SIGNOFF_JOBS ?= 4

# GRADE chooses the speed grade, its settings (flow/grades/GRADE.mk), its
# build folder and its sign-off level.
GRADE        ?= stresa_mfnr
GRADES       := stresa_mfnr stresa_mfnr_1200
CONFIG       := signoff/$(GRADE).toml

# Committed tables and pictures of a grade other than the product carry
# its suffix (_1200).
GRADE_SUFFIX := $(patsubst stresa_mfnr%,%,$(GRADE))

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
# Unit tests
# --------------------------------------------------------------------------

.PHONY: unit

unit:
	$(CI_NICE) $(PYTHON) tests/unit/fifo_run.py
	$(CI_NICE) bash tests/unit/sequencer_run.sh
	$(CI_NICE) bash tests/unit/front_run.sh
	$(CI_NICE) $(MAKE) -C tests/unit all PYTHON=$(PYTHON)

# --------------------------------------------------------------------------
# Sign-off groups run in CI
# --------------------------------------------------------------------------

bench: flow-platform
	$(CI_NICE) signoff run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	    --out build/signoff/ci_bench

# The early run ends CI, so its six one-thread timing sessions start together.
EARLY_JOBS ?= 6

early: $(FLOW_PLACED_ODB)
	signoff run $(CONFIG) -j $(EARLY_JOBS) --early $(FLOW_PLACED_ODB) \
	    --out build/signoff/ci_early

# A grade's design description is the product's with the grade's core
# period, so the bench and the sign-off clock core_clk at that period.
GRADE_DESIGN := $(if $(filter stresa_mfnr,$(GRADE)),design.json,$(GRADE_BUILD)/design.json)

$(GRADE_BUILD)/design.json: design.json scripts/grade_design.py $(FLOW_GRADE)
	mkdir -p $(@D)
	$(PYTHON) scripts/grade_design.py $< $@

# CI places the product alone. The 1.2 GHz grade's constraints are held to
# its limits on its own synthesized netlist, beside the product's flow, in
# two timing sessions at a time, so that the product's global placement
# keeps its cores.
.PHONY: early-synth early-grade

early-synth: $(FLOW_BUILD)/1_synth.v $(GRADE_DESIGN)
	signoff run $(CONFIG) -j $(EARLY_JOBS) --early $(FLOW_BUILD)/1_synth.v \
	    --out $(GRADE_BUILD)/signoff/ci_early

early-grade: flow-platform
	$(CI_NICE) $(MAKE) --no-print-directory GRADE=stresa_mfnr_1200 EARLY_JOBS=2 early-synth

# CI runs the flow with the full flow's twelve threads, since the bench and
# the unit tests end before floorplanning begins and CI has the machine to
# itself. Every stage through scan stitching writes the same database at 1,
# 4 and 12 threads. The flow is named first, so synthesis starts at once.
CI_THREADS ?= 12

# The bench, the unit tests and the grade's synthesis run beside the
# product's synthesis, which is on CI's critical path, so in CI they run at
# a lower priority. The CI run of 7c8944d spent 251 s in synthesis against
# 195 s in that of 3fe2f6b.
ci: FLOW_THREADS = $(CI_THREADS)
ci: CI_NICE = nice -n 10
ci: flow-ci early early-grade floorplan-check floorplan-check-fault bench unit model-test cases-check \
    sum-store-parity-fault

# --------------------------------------------------------------------------
# Full sign-off
# --------------------------------------------------------------------------

# The feed points in the sign-off settings that both grades share are
# generated from the grid. power-sources writes them in place; the check
# fails when the committed ones differ from a fresh copy of the grade's grid.
PDN_ODB        := $(FLOW_BUILD)/4_pdn.odb
SOURCES_CONFIG := signoff/stresa_mfnr_common.toml

.PHONY: power-sources power-sources-check

power-sources: $(PDN_ODB)
	$(OPENROAD_PYTHON) scripts/power_sources.py $< $(SOURCES_CONFIG)

power-sources-check: $(PDN_ODB)
	mkdir -p $(GRADE_BUILD)/signoff
	cp $(SOURCES_CONFIG) $(GRADE_BUILD)/signoff/power_sources.toml
	$(OPENROAD_PYTHON) scripts/power_sources.py $< $(GRADE_BUILD)/signoff/power_sources.toml
	diff $(SOURCES_CONFIG) $(GRADE_BUILD)/signoff/power_sources.toml

# Every check runs even where an earlier one fails, and the target fails
# if any of them did. SIGNOFF_FLAGS=--record renews runs/signoff.csv, which
# both levels write, so recording runs take a lock in turn.
SIGNOFF_FLAGS ?=
SIGNOFF_RECORD_LOCK = $(if $(filter --record,$(SIGNOFF_FLAGS)),flock build/signoff_record.lock)

# make signoff builds and signs off every grade, each in a make of its own
# and side by side, with each grade's output in its own log. make
# signoff-level GRADE=... builds and signs off one grade.
.PHONY: signoff-level

signoff: flow-platform
	mkdir -p build
	status=0; pids=; \
	for grade in $(GRADES); do \
	  $(MAKE) --no-print-directory GRADE=$$grade signoff-level > build/signoff_$$grade.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for grade in $(GRADES); do \
	  echo "== $$grade: build/signoff_$$grade.log"; \
	  grep -E '^(SIGNOFF [A-Z]+|make(\[[0-9]+\])?: \*\*\*)' build/signoff_$$grade.log; \
	done; \
	exit $$status

# The own checks run beside the sign-off, with their output kept apart.
signoff-level: flow-final $(GRADE_DESIGN)
	status=0; \
	$(MAKE) power-sources-check || status=1; \
	mkdir -p $(GRADE_BUILD); $(MAKE) -k own-checks > $(GRADE_BUILD)/own_checks.log 2>&1 & own=$$!; \
	$(SIGNOFF_RECORD_LOCK) signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$own || status=1; \
	cat $(GRADE_BUILD)/own_checks.log; \
	exit $$status

# --------------------------------------------------------------------------
# Integration views
# --------------------------------------------------------------------------

# The views are built from the final files as they stand. They are named
# here by relative paths, which the flow's rules (absolute paths) do not
# match, so make handoff never starts the flow: a missing file stops it.
HANDOFF_DIR     := $(GRADE_BUILD)/handoff
HANDOFF_ODB     := $(GRADE_BUILD)/flow/final.odb
HANDOFF_GDS     := $(GRADE_BUILD)/flow/final.gds
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODELS  := func_SS func_TT func_FF shift_SS shift_FF
HANDOFF_SEQ     := $(foreach vt,LVT RVT SLVT,$(foreach corner,$(HANDOFF_CORNERS),asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
HANDOFF_LIBERTY := $(HANDOFF_SEQ:%=$(HANDOFF_DIR)/liberty/%)
HANDOFF_SESSION  = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ODB=$(HANDOFF_ODB) openroad -no_splash -threads 1 -exit

HANDOFF_VIEWS := $(HANDOFF_DIR)/stresa_mfnr.gds $(HANDOFF_DIR)/stresa_mfnr.lef \
                 $(HANDOFF_DIR)/stresa_mfnr.v $(HANDOFF_DIR)/stresa_mfnr_physical.v \
                 $(HANDOFF_DIR)/stresa_mfnr_pins.csv \
                 $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/stresa_mfnr_%.spef) \
                 $(HANDOFF_MODELS:%=$(HANDOFF_DIR)/stresa_mfnr_%.lib) \
                 $(HANDOFF_MODELS:%=$(HANDOFF_DIR)/stresa_mfnr_%_early.lib) \
                 $(HANDOFF_DIR)/stresa_mfnr_func.sdc $(HANDOFF_DIR)/stresa_mfnr_shift.sdc

.PHONY: handoff handoff-gds-layers handoff-sdc-check handoff-sdc-check-fault model-check

handoff: $(HANDOFF_VIEWS) handoff-gds-layers handoff-sdc-check handoff-sdc-check-fault

$(HANDOFF_DIR)/stresa_mfnr.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

# The delivered GDS must hold no shape above M7. gds-layers-fault shows the
# check failing on an M8 shape.
handoff-gds-layers: $(HANDOFF_DIR)/stresa_mfnr.gds
	mkdir -p $(HANDOFF_DIR)/logs
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $< > $(HANDOFF_DIR)/logs/gds_layers.log
	tail -n 1 $(HANDOFF_DIR)/logs/gds_layers.log

# OpenSTA passes no clock edge through an ICG cell whose ENA or SE is held
# at 1, which leaves the registers behind the clock gates untimed in shift
# mode. The run-time copies drop that condition from the gates' clock arcs,
# as the sign-off does.
$(HANDOFF_LIBERTY): $(HANDOFF_DIR)/liberty/%.lib: build/platform/asap7_7m/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/}' $< > $@
	test $$(diff $< $@ | grep -c '^>') -gt 0

# A corner to each session. The three corners share one set of extraction
# rules, so their SPEF files are equal.
$(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/stresa_mfnr_%.spef): $(HANDOFF_DIR)/stresa_mfnr_%.spef: \
                 $(HANDOFF_ODB) flow/handoff_common.tcl flow/handoff_spef.tcl
	mkdir -p $(HANDOFF_DIR)/logs
	HANDOFF_CORNER=$* $(HANDOFF_SESSION) flow/handoff_spef.tcl > $(HANDOFF_DIR)/logs/spef_$*.log

$(HANDOFF_DIR)/stresa_mfnr_%.sdc: constraints/stresa_mfnr_%.sdc $(HANDOFF_DIR)/stresa_mfnr_SS.spef \
                 $(HANDOFF_LIBERTY) flow/handoff_common.tcl flow/handoff_sdc.tcl
	HANDOFF_MODE=$* $(HANDOFF_SESSION) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/logs/sdc_$*.log
	! grep -E '^(\[)?(WARNING|ERROR)' $(HANDOFF_DIR)/logs/sdc_$*.log

$(HANDOFF_DIR)/model/stresa_mfnr_%.sdc: $(HANDOFF_DIR)/stresa_mfnr_%.sdc
	mkdir -p $(@D)
	grep -Ev '^(set_driving_cell|set_input_delay|set_output_delay) ' $< > $@

$(HANDOFF_DIR)/model/context.v: $(HANDOFF_DIR)/stresa_mfnr.v scripts/model_check.py
	mkdir -p $(@D)
	$(PYTHON) scripts/model_check.py wrapper $< $@

# A mode and a corner to each session. The writer gives the structure and
# the load axes, the routed netlist gives every arc's figures, and each
# model comes as a late library and an early one.
HANDOFF_STA = HANDOFF_DIR=$(HANDOFF_DIR) sta -no_splash -threads 1 -exit

define handoff_model
$(HANDOFF_DIR)/model/stresa_mfnr_$(1)_$(2)_writer.lib: $(HANDOFF_DIR)/stresa_mfnr_$(2).spef \
                 $(HANDOFF_DIR)/model/stresa_mfnr_$(1).sdc $(HANDOFF_LIBERTY) flow/handoff_common.tcl flow/handoff_model.tcl
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $$(HANDOFF_SESSION) flow/handoff_model.tcl \
	    > $(HANDOFF_DIR)/logs/model_$(1)_$(2).log

$(HANDOFF_DIR)/model/stresa_mfnr_$(1)_$(2)_drive.tsv: $(HANDOFF_DIR)/model/stresa_mfnr_$(1)_$(2)_writer.lib \
                 $(HANDOFF_DIR)/model/context.v $(HANDOFF_DIR)/stresa_mfnr_$(1).sdc flow/handoff_common.tcl flow/handoff_drive.tcl
	rm -f $$@
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $$(HANDOFF_STA) flow/handoff_drive.tcl \
	    > $(HANDOFF_DIR)/logs/drive_$(1)_$(2).log 2>&1 || { rm -f $$@; exit 1; }

$(HANDOFF_DIR)/model/stresa_mfnr_$(1)_$(2)_measured.tsv: $(HANDOFF_DIR)/model/stresa_mfnr_$(1)_$(2)_drive.tsv \
                 $(HANDOFF_DIR)/stresa_mfnr.v flow/handoff_common.tcl flow/handoff_measure.tcl
	rm -f $$@
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) $$(HANDOFF_STA) flow/handoff_measure.tcl \
	    > $(HANDOFF_DIR)/logs/measure_$(1)_$(2).log 2>&1 || { rm -f $$@; exit 1; }

$(HANDOFF_DIR)/stresa_mfnr_$(1)_$(2).lib $(HANDOFF_DIR)/stresa_mfnr_$(1)_$(2)_early.lib &: \
                 $(HANDOFF_DIR)/model/stresa_mfnr_$(1)_$(2)_measured.tsv scripts/handoff_liberty.py
	$(PYTHON) scripts/handoff_liberty.py $(HANDOFF_DIR)/model/stresa_mfnr_$(1)_$(2)_writer.lib $$< \
	    $(HANDOFF_DIR)/stresa_mfnr_$(1)_$(2)_early.lib $(HANDOFF_DIR)/stresa_mfnr_$(1)_$(2).lib \
	    --name stresa_mfnr_$(1)_$(2)
endef

$(foreach corner,SS TT FF,$(eval $(call handoff_model,func,$(corner))))
$(foreach corner,SS FF,$(eval $(call handoff_model,shift,$(corner))))

$(HANDOFF_DIR)/stresa_mfnr.v $(HANDOFF_DIR)/stresa_mfnr_physical.v $(HANDOFF_DIR)/work/stresa_mfnr_abstract.lef &: \
                 $(HANDOFF_ODB) flow/handoff_abstract.tcl
	mkdir -p $(HANDOFF_DIR)/work $(HANDOFF_DIR)/logs
	$(HANDOFF_SESSION) flow/handoff_abstract.tcl > $(HANDOFF_DIR)/logs/abstract.log

$(HANDOFF_DIR)/stresa_mfnr.lef: $(HANDOFF_DIR)/work/stresa_mfnr_abstract.lef $(HANDOFF_ODB) scripts/handoff_lef.py
	$(OPENROAD_PYTHON) scripts/handoff_lef.py $(HANDOFF_ODB) $< $@

$(HANDOFF_DIR)/stresa_mfnr_pins.csv: $(HANDOFF_ODB) scripts/handoff_pins.py
	mkdir -p $(@D)
	$(OPENROAD_PYTHON) scripts/handoff_pins.py $< $@

# Each resolved SDC must read cleanly, without the sign-off's helper, in a
# fresh OpenSTA session with the logic netlist and the SPEF.
HANDOFF_SDC_CHECK = HANDOFF_DIR=$(HANDOFF_DIR) sta -no_splash -exit flow/handoff_sdc_check.tcl

handoff-sdc-check: $(HANDOFF_DIR)/stresa_mfnr_func.sdc $(HANDOFF_DIR)/stresa_mfnr_shift.sdc \
                   $(HANDOFF_DIR)/stresa_mfnr.v $(HANDOFF_DIR)/stresa_mfnr_SS.spef flow/handoff_sdc_check.tcl
	for mode in func shift; do \
	  HANDOFF_SDC=$(HANDOFF_DIR)/stresa_mfnr_$$mode.sdc $(HANDOFF_SDC_CHECK) \
	      > $(HANDOFF_DIR)/logs/sdc_check_$$mode.log 2>&1 || exit 1; \
	  grep '^sdc check' $(HANDOFF_DIR)/logs/sdc_check_$$mode.log; \
	done

# A constraint on a port that the block does not have must fail the check.
handoff-sdc-check-fault: $(HANDOFF_DIR)/stresa_mfnr_func.sdc $(HANDOFF_DIR)/stresa_mfnr.v \
                         $(HANDOFF_DIR)/stresa_mfnr_SS.spef flow/handoff_sdc_check.tcl
	mkdir -p $(HANDOFF_DIR)/fault
	cp $(HANDOFF_DIR)/stresa_mfnr_func.sdc $(HANDOFF_DIR)/fault/missing_port.sdc
	echo 'set_input_delay 100 -clock [get_clocks {core_clk}] [get_ports {s_axis_tkeep}]' \
	    >> $(HANDOFF_DIR)/fault/missing_port.sdc
	status=0; HANDOFF_SDC=$(HANDOFF_DIR)/fault/missing_port.sdc $(HANDOFF_SDC_CHECK) \
	    > $(HANDOFF_DIR)/fault/missing_port.log 2>&1 || status=$$?; \
	    grep '^sdc check' $(HANDOFF_DIR)/fault/missing_port.log; test $$status -eq 1
	grep -q "s_axis_tkeep" $(HANDOFF_DIR)/fault/missing_port.log

# Every model against the routed netlist, at each mode and corner, in three
# sessions: the netlist under the block's own constraints, the netlist in
# the chip's contexts, and the model in those contexts. Two of the contexts
# lie between the points of the model's tables. The check fails on a
# missing figure and on a group where the model is optimistic or far too
# pessimistic. make -j 3 runs three sessions at once.
MODEL_CHECK_DIR := $(HANDOFF_DIR)/model_check
MODEL_CHECK      = HANDOFF_DIR=$(HANDOFF_DIR) sta -no_splash -threads 1 -exit scripts/model_check.tcl
model_run        = MODEL_MODE=$(word 1,$(subst _, ,$(1))) MODEL_CORNER=$(word 2,$(subst _, ,$(1)))

.PHONY: model-check-fault

$(MODEL_CHECK_DIR)/netlist_%.log: $(HANDOFF_DIR)/stresa_mfnr.v $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/stresa_mfnr_%.spef) \
                 $(HANDOFF_DIR)/stresa_mfnr_func.sdc $(HANDOFF_DIR)/stresa_mfnr_shift.sdc $(HANDOFF_LIBERTY) \
                 flow/handoff_common.tcl scripts/model_check.tcl
	mkdir -p $(@D)
	$(call model_run,$*) MODEL_VIEW=netlist MODEL_WORK=$(@D) $(MODEL_CHECK) > $@.part 2>&1
	mv $@.part $@

$(MODEL_CHECK_DIR)/context_%.log: $(MODEL_CHECK_DIR)/netlist_%.log $(HANDOFF_DIR)/stresa_mfnr_%.lib \
                 $(HANDOFF_DIR)/model/stresa_mfnr_func.sdc $(HANDOFF_DIR)/model/stresa_mfnr_shift.sdc
	$(call model_run,$*) MODEL_VIEW=context MODEL_WORK=$(@D) $(MODEL_CHECK) > $@.part 2>&1
	mv $@.part $@

$(MODEL_CHECK_DIR)/model_%.log: $(MODEL_CHECK_DIR)/netlist_%.log $(HANDOFF_DIR)/model/context.v \
                 $(HANDOFF_DIR)/stresa_mfnr_%.lib $(HANDOFF_DIR)/stresa_mfnr_%_early.lib
	$(call model_run,$*) MODEL_VIEW=model MODEL_WORK=$(@D) $(MODEL_CHECK) > $@.part 2>&1
	mv $@.part $@

model-check: $(foreach view,netlist context model,$(HANDOFF_MODELS:%=$(MODEL_CHECK_DIR)/$(view)_%.log))
	$(PYTHON) scripts/model_check.py table $(MODEL_CHECK_DIR) runs/model_check$(GRADE_SUFFIX).txt

# The func model at SS with the late clock-to-output arcs of s_axis_tready
# made 40 ps faster must fail on tile_ready setup in each context, and on
# nothing else. A run whose sessions are missing must fail too.
MODEL_FAULT_DIR := $(MODEL_CHECK_DIR)/fault

model-check-fault: $(MODEL_CHECK_DIR)/netlist_func_SS.log $(MODEL_CHECK_DIR)/context_func_SS.log \
                   $(HANDOFF_DIR)/stresa_mfnr_func_SS.lib $(HANDOFF_DIR)/stresa_mfnr_func_SS_early.lib
	mkdir -p $(MODEL_FAULT_DIR)
	$(PYTHON) tests/faults/fast_model_arc.py $(HANDOFF_DIR)/stresa_mfnr_func_SS.lib \
	    $(MODEL_FAULT_DIR)/stresa_mfnr_func_SS.lib --pin s_axis_tready --faster 40
	cp $(MODEL_CHECK_DIR)/netlist_func_SS.log $(MODEL_CHECK_DIR)/context_func_SS.log \
	    $(MODEL_CHECK_DIR)/references_func_SS.tsv $(MODEL_FAULT_DIR)
	$(call model_run,func_SS) MODEL_VIEW=model MODEL_WORK=$(MODEL_FAULT_DIR) \
	    MODEL_LATE=$(MODEL_FAULT_DIR)/stresa_mfnr_func_SS.lib $(MODEL_CHECK) > $(MODEL_FAULT_DIR)/model_func_SS.log 2>&1
	status=0; $(PYTHON) scripts/model_check.py table $(MODEL_FAULT_DIR) $(MODEL_FAULT_DIR)/table.txt \
	    --runs func_SS > /dev/null || status=$$?; grep -E 'FAIL|^model check' $(MODEL_FAULT_DIR)/table.txt; \
	    test $$status -eq 1
	for context in base driver ramp; do \
	  grep -Eq "^func +SS +$$context +tile_ready +setup .* FAIL optimistic$$" $(MODEL_FAULT_DIR)/table.txt || exit 1; \
	done
	test $$(grep -c 'FAIL' $(MODEL_FAULT_DIR)/table.txt) -eq 4
	! $(PYTHON) scripts/model_check.py table $(MODEL_FAULT_DIR) $(MODEL_FAULT_DIR)/missing.txt \
	    --runs func_SS func_TT > /dev/null
	grep -q '^FAIL func_TT: no netlist log' $(MODEL_FAULT_DIR)/missing.txt

# --------------------------------------------------------------------------
# The project's own checks of targets that the sign-off does not measure
# --------------------------------------------------------------------------

own-checks: slvt-share slvt-share-fault grid-share grid-share-fault \
            reset-four-state reset-four-state-fault scan-shift scan-shift-fault \
            clock-tree-figures clock-tree-figures-fault gds-layers gds-layers-fault \
            idle-power idle-power-fault power-breakdown power-breakdown-fault \
            eco-wires eco-wires-fault spare-grid spare-grid-fault \
            short-edge-gaps short-edge-gaps-fault

OPENROAD_PYTHON = openroad -python -no_splash -exit

slvt-share: $(FLOW_FINAL_ODB)
	$(OPENROAD_PYTHON) scripts/slvt_share.py $<

# With every third logic cell swapped to SLVT the share is far over 25%, so
# the check must reject that database.
slvt-share-fault: $(FLOW_VT_ODB)
	$(OPENROAD_PYTHON) tests/faults/slvt_heavy.py $< $(GRADE_BUILD)/flow/slvt_heavy.odb
	! $(OPENROAD_PYTHON) scripts/slvt_share.py $(GRADE_BUILD)/flow/slvt_heavy.odb

grid-share: $(FLOW_FINAL_ODB)
	$(OPENROAD_PYTHON) scripts/grid_share.py $<

# The share check must reject a grid whose M7 straps are doubled.
grid-share-fault: $(FLOW_VT_ODB)
	$(OPENROAD_PYTHON) tests/faults/wide_grid.py $< $(GRADE_BUILD)/flow/wide_grid.odb
	! $(OPENROAD_PYTHON) scripts/grid_share.py $(GRADE_BUILD)/flow/wide_grid.odb

RESET_SIM = $(GRADE_BUILD)/reset_sim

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

.PHONY: idle-power idle-power-fault power-breakdown power-breakdown-fault

IDLE_NETLIST    ?= $(FLOW_FINAL_NETLIST)
IDLE_ODB        ?= $(FLOW_FINAL_ODB)
IDLE_PARASITICS ?= rcx
IDLE_POWER       = $(PYTHON) scripts/idle_power.py --netlist $(IDLE_NETLIST) --odb $(IDLE_ODB) \
                   --sim-dir $(GRADE_BUILD)/idle_power/sim \
                   --parasitics $(IDLE_PARASITICS)

idle-power: $(IDLE_NETLIST) $(IDLE_ODB)
	$(IDLE_POWER) --out $(GRADE_BUILD)/idle_power

# The workload's own window given as the idle activity must reach the power
# figures and fail on the ratio (100%), not stop on an error.
idle-power-fault: $(IDLE_NETLIST) $(IDLE_ODB)
	$(IDLE_POWER) --out $(GRADE_BUILD)/idle_power/fault --idle-run +test=workload --idle-window 2000 5000; \
	    test $$? -eq 1
	grep -q '^FAIL idle power is 100.0% of full load' $(GRADE_BUILD)/idle_power/fault/report.txt
	! grep -q '^ERROR' $(GRADE_BUILD)/idle_power/fault/report.txt

POWER_ODB       ?= $(FLOW_FINAL_ODB)
POWER_SPEF      ?= $(GRADE_BUILD)/idle_power/full.power.spef
POWER_VCD       ?= $(GRADE_BUILD)/idle_power/full.vcd
POWER_PLATFORM  ?= build/platform
POWER_RUN       ?= full-load run of the idle-power check
POWER_OUT       ?= $(GRADE_BUILD)/power_breakdown
POWER_BREAKDOWN  = $(PYTHON) scripts/power_breakdown.py --odb $(POWER_ODB) --spef $(POWER_SPEF) \
                   --platform $(POWER_PLATFORM) --run "$(POWER_RUN)"

# The database is left out of the prerequisites so that a stale flow stamp
# cannot start the flow again. The script fails on activity older than it.
# Where the idle-power check has not yet run, it runs first.
power-breakdown: $(if $(wildcard $(POWER_SPEF)),,idle-power) $(if $(wildcard $(POWER_VCD)),,idle-power)
	$(POWER_BREAKDOWN) --vcd $(POWER_VCD) --out $(POWER_OUT)

# A VCD that does not exist must stop the breakdown, and a copy of its
# instance table cut after 50,000 lines must fail, not pass on what is left.
power-breakdown-fault: power-breakdown
	rm -rf $(POWER_OUT)/fault && mkdir -p $(POWER_OUT)/fault/truncated
	status=0; $(POWER_BREAKDOWN) --vcd $(POWER_OUT)/fault/missing.vcd --out $(POWER_OUT)/fault/missing \
	    > /dev/null || status=$$?; test $$status -eq 1
	grep '^ERROR' $(POWER_OUT)/fault/missing/report.txt
	grep -q '^ERROR missing .*/fault/missing.vcd$$' $(POWER_OUT)/fault/missing/report.txt
	test "$$(tail -n 1 $(POWER_OUT)/fault/missing/report.txt)" = 'POWER BREAKDOWN FAIL'
	cp $(POWER_OUT)/{TT,SS}.{json,txt,annotation,physical.tsv} $(POWER_OUT)/SS.instances.tsv \
	    $(POWER_OUT)/fault/truncated
	head -n 50000 $(POWER_OUT)/TT.instances.tsv > $(POWER_OUT)/fault/truncated/TT.instances.tsv
	status=0; $(POWER_BREAKDOWN) --vcd $(POWER_VCD) --out $(POWER_OUT)/fault/truncated --reuse-tables \
	    > /dev/null || status=$$?; test $$status -eq 1
	grep '^ERROR' $(POWER_OUT)/fault/truncated/report.txt
	grep -q '^ERROR .*/TT.instances.tsv has no end line' $(POWER_OUT)/fault/truncated/report.txt
	test "$$(tail -n 1 $(POWER_OUT)/fault/truncated/report.txt)" = 'POWER BREAKDOWN FAIL'

# --------------------------------------------------------------------------
# Spare cells
# --------------------------------------------------------------------------

.PHONY: spare-grid spare-grid-fault

SPARE_GRID = $(OPENROAD_PYTHON) scripts/spare_grid.py

spare-grid: $(FLOW_FINAL_ODB)
	$(SPARE_GRID) $<

# Spare group 0 moved 40 um east must leave cells of the south-west corner
# out of reach, and fail on that alone.
spare-grid-fault: $(FLOW_FINAL_ODB)
	mkdir -p $(GRADE_BUILD)/spare_grid
	$(OPENROAD_PYTHON) tests/faults/moved_group.py $< $(GRADE_BUILD)/spare_grid/moved_group.odb
	status=0; $(SPARE_GRID) $(GRADE_BUILD)/spare_grid/moved_group.odb > $(GRADE_BUILD)/spare_grid/moved_group.log 2>&1 || status=$$?; \
	    tail -n 8 $(GRADE_BUILD)/spare_grid/moved_group.log; test $$status -eq 1
	grep -q '^FAIL .* from the nearest group$$' $(GRADE_BUILD)/spare_grid/moved_group.log
	! grep '^FAIL' $(GRADE_BUILD)/spare_grid/moved_group.log | grep -qv ' from the nearest group$$'

# --------------------------------------------------------------------------
# ECO wires
# --------------------------------------------------------------------------

.PHONY: eco-wires eco-wires-fault

ECO_WIRES = $(OPENROAD_PYTHON) scripts/eco_wires.py

eco-wires: $(FLOW_DRT_ODB) $(FLOW_ECO_ODB)
	mkdir -p $(GRADE_BUILD)/eco_wires
	status=0; $(ECO_WIRES) $^ --report $(GRADE_BUILD)/eco_wires/report.txt > $(GRADE_BUILD)/eco_wires/run.log 2>&1 || status=$$?; \
	    grep -v '^rerouted ' $(GRADE_BUILD)/eco_wires/run.log; test $$status -eq 0

# A stub added to one unchanged net's wire must fail the check on that net.
eco-wires-fault: $(FLOW_DRT_ODB) $(FLOW_ECO_ODB)
	mkdir -p $(GRADE_BUILD)/eco_wires/fault
	net=$$($(OPENROAD_PYTHON) tests/faults/moved_wire.py $^ $(GRADE_BUILD)/eco_wires/fault/moved_wire.odb | tail -n 1); \
	    echo "stub on $$net"; test -n "$$net" || exit 1; \
	    status=0; $(ECO_WIRES) $< $(GRADE_BUILD)/eco_wires/fault/moved_wire.odb > $(GRADE_BUILD)/eco_wires/fault/run.log 2>&1 || status=$$?; \
	    grep -v '^rerouted ' $(GRADE_BUILD)/eco_wires/fault/run.log; test $$status -eq 1 && \
	    grep -qxF "differs $$net" $(GRADE_BUILD)/eco_wires/fault/run.log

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
	CLOCK_CORNER=$* CLOCK_ODB=$< CLOCK_REPORT=$(GRADE_BUILD)/clock_tree/$*.rpt $(CLOCK_FIGURES)

# The placed block has no tree, so its root net reaches every sink and the
# figures at FF, the fastest corner, are far over the limits. The run must
# end on those limits (status 1), not on an error.
clock-tree-figures-fault: $(FLOW_VT_ODB)
	mkdir -p $(GRADE_BUILD)/clock_tree/fault
	status=0; CLOCK_CORNER=FF CLOCK_ODB=$< CLOCK_ESTIMATE=1 CLOCK_REPORT=$(GRADE_BUILD)/clock_tree/fault/FF.rpt \
	    $(CLOCK_FIGURES) > $(GRADE_BUILD)/clock_tree/fault/FF.log 2>&1 || status=$$?; \
	    tail -n 25 $(GRADE_BUILD)/clock_tree/fault/FF.log; test $$status -eq 1
	grep -q '^FAIL insertion' $(GRADE_BUILD)/clock_tree/fault/FF.rpt
	grep -q '^FAIL skew' $(GRADE_BUILD)/clock_tree/fault/FF.rpt

LAYERS_GDS     ?= $(FLOW_FINAL_GDS)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

gds-layers: $(LAYERS_GDS)
	$(KLAYOUT_PYTHON) scripts/gds_layers.py $<

# One M8 square added to the top cell must fail the check on M8 alone.
gds-layers-fault: $(LAYERS_GDS)
	mkdir -p $(GRADE_BUILD)/gds_layers
	$(KLAYOUT_PYTHON) tests/faults/upper_metal_gds.py $< $(GRADE_BUILD)/gds_layers/upper_metal.gds
	status=0; $(KLAYOUT_PYTHON) scripts/gds_layers.py $(GRADE_BUILD)/gds_layers/upper_metal.gds \
	    > $(GRADE_BUILD)/gds_layers/upper_metal.log || status=$$?; \
	    cat $(GRADE_BUILD)/gds_layers/upper_metal.log; test $$status -eq 1
	grep -q '^FAIL M8 ' $(GRADE_BUILD)/gds_layers/upper_metal.log
	! grep -v '^FAIL M8 ' $(GRADE_BUILD)/gds_layers/upper_metal.log | grep -q '^FAIL'

# --------------------------------------------------------------------------
# Tip spacing on M2 and M3
# --------------------------------------------------------------------------

.PHONY: short-edge-gaps short-edge-gaps-fault

SHORT_EDGE_DIR = $(GRADE_BUILD)/short_edge_gaps

short-edge-gaps: $(LAYERS_GDS)
	mkdir -p $(SHORT_EDGE_DIR)
	$(KLAYOUT_PYTHON) scripts/short_edge_gaps.py $< --markers $(SHORT_EDGE_DIR)/markers.tsv

# Nine pairs 8 um below the die. The five under their limit must fail, one
# for each of M2 S.2 to S.5 and M3 S.2, and the four at their limit must not.
short-edge-gaps-fault: $(LAYERS_GDS)
	mkdir -p $(SHORT_EDGE_DIR)
	$(KLAYOUT_PYTHON) tests/faults/short_edge_gds.py $< $(SHORT_EDGE_DIR)/fault.gds
	status=0; $(KLAYOUT_PYTHON) scripts/short_edge_gaps.py $(SHORT_EDGE_DIR)/fault.gds \
	    --markers $(SHORT_EDGE_DIR)/fault.tsv > $(SHORT_EDGE_DIR)/fault.log || status=$$?; \
	    cat $(SHORT_EDGE_DIR)/fault.log; test $$status -eq 1
	test "$$(awk -F'\t' 'NR > 1 && $$7 < 0 {print $$1}' $(SHORT_EDGE_DIR)/fault.tsv | sort | tr '\n' ' ')" \
	    = "M2.S.2 M2.S.3 M2.S.4 M2.S.5 M3.S.2 "

# --------------------------------------------------------------------------
# Layout picture
# --------------------------------------------------------------------------

.PHONY: layout-picture

PICTURE_ODB ?= $(FLOW_FINAL_ODB)
PICTURE_PNG ?= runs/routed_layout$(GRADE_SUFFIX).png

layout-picture: $(PICTURE_ODB)
	mkdir -p $(GRADE_BUILD)/picture
	$(OPENROAD_PYTHON) scripts/unit_boxes.py $< $(GRADE_BUILD)/picture/boxes.tsv
	$(KLAYOUT_PYTHON) scripts/unit_picture.py $(GRADE_BUILD)/picture/boxes.tsv $(PICTURE_PNG)

# --------------------------------------------------------------------------
# Scan shift simulation
# --------------------------------------------------------------------------

.PHONY: scan-shift scan-shift-fault

SCAN_NETLIST    ?= $(FLOW_FINAL_NETLIST)
SCAN_CHAINS_TSV ?= $(FLOW_BUILD)/scan_chains.tsv
SCAN_ORDER_TSV  ?= $(FLOW_BUILD)/scan_order.tsv
SCAN_BUILD      := $(GRADE_BUILD)/scan_shift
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

# --------------------------------------------------------------------------
# Sum-store parity
# --------------------------------------------------------------------------

.PHONY: sum-store-parity-fault

SUM_STORE_FAULT := build/sum_store_parity/even_writeback

# Verilator stops at the first failed assertion, here a write on an even
# cycle of a tile that reads nothing, long before a write meets a read.
SUM_STORE_ERROR_LIMIT := 1000000

# A write-back one cycle later meets a lane read of its own macro, so the
# workload run on that copy must fail and name the macro in the check.
sum-store-parity-fault:
	rm -rf $(SUM_STORE_FAULT) && mkdir -p $(SUM_STORE_FAULT)/tests
	cp -r design.json rtl tb $(SUM_STORE_FAULT)/
	cp -r tests/run_bench.sh tests/models tests/cases $(SUM_STORE_FAULT)/tests/
	$(PYTHON) tests/faults/even_writeback.py rtl/mfnr_wiener.sv $(SUM_STORE_FAULT)/rtl/mfnr_wiener.sv
	! cmp -s rtl/mfnr_wiener.sv $(SUM_STORE_FAULT)/rtl/mfnr_wiener.sv
	$(SUM_STORE_FAULT)/tests/run_bench.sh '+test=workload +verilator+error+limit+$(SUM_STORE_ERROR_LIMIT)'; test $$? -eq 1
	grep -m1 'read and write on macro [0-7] in one cycle' \
	    '$(SUM_STORE_FAULT)/build/bench/test=workload,verilator+error+limit+$(SUM_STORE_ERROR_LIMIT).log'

# --------------------------------------------------------------------------
# Metal-only ECO drill
# --------------------------------------------------------------------------

# The drill patches a copy of the tree and never the tree itself. The copy
# drives m_axis_tuser[11] with the tile parity, and its own generator writes
# its cases. design_json.py gives the sign-off three descriptions of it.
DRILL_BUILD   := build/drill
DRILL_SOURCE  := $(DRILL_BUILD)/src
DRILL_PATCH   := eco/drill/tile_parity.patch
DRILL_CONFIG  := signoff/stresa_mfnr_drill.toml
DRILL_TREE    := rtl model tests tb doc design.json
DRILL_DESIGNS := $(DRILL_SOURCE)/drill.json $(DRILL_SOURCE)/released_cases.json $(DRILL_SOURCE)/released_rtl.json
DRILL_THREADS ?= 3
DRILL_DESIGN   = $(PYTHON) eco/drill/design_json.py $(DRILL_SOURCE)

.PHONY: drill-source drill-bench drill-bench-released drill-bench-released-rtl drill-bit11-fault \
        drill-reset-four-state drill-reset-four-state-fault drill-synth drill-power-sources \
        drill-power-sources-check

drill-source: $(DRILL_DESIGNS)

$(DRILL_DESIGNS) &: $(DRILL_PATCH) eco/drill/design_json.py $(shell git ls-files $(DRILL_TREE))
	rm -rf $(DRILL_SOURCE) && mkdir -p $(DRILL_SOURCE)
	git archive HEAD $(DRILL_TREE) | tar -x -C $(DRILL_SOURCE)
	patch -d $(DRILL_SOURCE) -p1 --no-backup-if-mismatch --quiet < $(DRILL_PATCH)
	rm -rf $(DRILL_SOURCE)/tests/cases
	$(PYTHON) $(DRILL_SOURCE)/tests/gen_cases.py --out $(DRILL_SOURCE)/tests/cases
	cd $(DRILL_SOURCE) && $(PYTHON) -m unittest model/test_mfnr_model.py
	$(DRILL_DESIGN) $(DRILL_SOURCE)/drill.json
	$(DRILL_DESIGN) $(DRILL_SOURCE)/released_cases.json --cases tests/cases
	$(DRILL_DESIGN) $(DRILL_SOURCE)/released_rtl.json --rtl .

drill-bench: $(DRILL_DESIGNS) flow-platform
	signoff run $(DRILL_CONFIG) -j $(DRILL_THREADS) --only design,bench --out build/signoff/drill_bench

# The drill's RTL against the released cases must fail, and on bit 11 of
# m_axis_tuser alone, so the change is seen at the ports. The released RTL
# against the drill's cases must fail in the same way.
DRILL_CROSS = status=0; signoff run $(DRILL_CONFIG) -D design=$(1) -j $(DRILL_THREADS) --only bench \
              --out build/signoff/drill_$(1) > $(DRILL_BUILD)/$(1).log 2>&1 || status=$$?; \
              tail -n 1 $(DRILL_BUILD)/$(1).log; test $$status -eq 1 && \
              grep -q '^SIGNOFF FAIL' $(DRILL_BUILD)/$(1).log && \
              $(PYTHON) eco/drill/bit11_only.py build/signoff/drill_$(1)/bench

drill-bench-released: $(DRILL_DESIGNS) flow-platform
	$(call DRILL_CROSS,released_cases)

drill-bench-released-rtl: $(DRILL_DESIGNS) flow-platform
	$(call DRILL_CROSS,released_rtl)

# The bit 11 check must reject a run that passed, and a failing run whose
# first mismatch is in the slot bits as well.
DRILL_FAULT := $(DRILL_BUILD)/bit11_fault

drill-bit11-fault: drill-bench drill-bench-released
	rm -rf $(DRILL_FAULT) && mkdir -p $(DRILL_FAULT)
	cp 'build/signoff/drill_bench/bench/run.test=workload.log' $(DRILL_FAULT)/run.passed.log
	sed -E '0,/^ERROR /s/(, got .*\(tuser [0-9a-f]{3})[0-9a-f]/\1f/' \
	    'build/signoff/drill_released_cases/bench/run.test=workload.log' > $(DRILL_FAULT)/run.slot.log
	! cmp -s 'build/signoff/drill_released_cases/bench/run.test=workload.log' $(DRILL_FAULT)/run.slot.log
	status=0; $(PYTHON) eco/drill/bit11_only.py $(DRILL_FAULT) > $(DRILL_FAULT)/check.log || status=$$?; \
	    cat $(DRILL_FAULT)/check.log; test $$status -eq 1
	grep -Eq '^passed +0 +0 +FAIL the run did not fail$$' $(DRILL_FAULT)/check.log
	grep -Eq '^slot +19 +1 +FAIL other errors$$' $(DRILL_FAULT)/check.log

# The four-state reset simulation with the drill's drain. Without its reset,
# tile_parity leaves m_axis_tuser unknown, which the run must report.
DRILL_RESET := $(DRILL_BUILD)/reset_sim

drill-reset-four-state: $(DRILL_DESIGNS)
	tests/reset/run_reset.sh $(DRILL_RESET)/rtl $(DRILL_SOURCE)/rtl/mfnr_drain.sv

drill-reset-four-state-fault: $(DRILL_DESIGNS)
	mkdir -p $(DRILL_RESET)/fault_rtl
	sed "/tile_parity <= 1'b0;/s/1'b0/tile_parity/" $(DRILL_SOURCE)/rtl/mfnr_drain.sv \
	    > $(DRILL_RESET)/fault_rtl/mfnr_drain.sv
	! cmp -s $(DRILL_SOURCE)/rtl/mfnr_drain.sv $(DRILL_RESET)/fault_rtl/mfnr_drain.sv
	tests/reset/run_reset.sh $(DRILL_RESET)/fault $(DRILL_RESET)/fault_rtl/mfnr_drain.sv; test $$? -eq 1
	grep -qE '^m_axis_tuser +[1-9]' $(DRILL_RESET)/fault/run.log

# The product's synthesis stage on the drill's RTL, in a work folder of its
# own, so build/flow is never touched.
DRILL_WORK := $(abspath $(DRILL_BUILD))/orfs
DRILL_RTL  := $(FLOW_RTL:$(FLOW_ROOT)/rtl/%=$(abspath $(DRILL_SOURCE))/rtl/%)
DRILL_ORFS  = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
              DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=$(DRILL_THREADS) WORK_HOME=$(DRILL_WORK) \
              VERILOG_FILES='$(filter %/mfnr_pkg.sv,$(DRILL_RTL)) $(filter-out %/mfnr_pkg.sv,$(DRILL_RTL))'

drill-synth: $(DRILL_BUILD)/1_synth.v

$(DRILL_BUILD)/1_synth.v: $(DRILL_SOURCE)/drill.json $(FLOW_PLATFORM) \
                          $(call flow_stamps,flow/config.mk flow/synth.tcl)
	rm -rf $(DRILL_WORK)
	start=$$(date +%s); $(DRILL_ORFS) do-yosys-canonicalize && $(DRILL_ORFS) do-yosys && \
	    echo "drill synthesis: $$(( $$(date +%s) - start )) s"
	cp $(DRILL_WORK)/results/asap7/stresa_mfnr/base/1_2_yosys.v $@

# The drill's feed points come from the release grid, which a metal-only
# change keeps, by the same generator as the product's.
drill-power-sources: $(PDN_ODB)
	$(OPENROAD_PYTHON) scripts/power_sources.py $< $(DRILL_CONFIG)

drill-power-sources-check: $(PDN_ODB)
	mkdir -p $(DRILL_BUILD)
	cp $(DRILL_CONFIG) $(DRILL_BUILD)/power_sources.toml
	$(OPENROAD_PYTHON) scripts/power_sources.py $< $(DRILL_BUILD)/power_sources.toml
	diff $(DRILL_CONFIG) $(DRILL_BUILD)/power_sources.toml

clean:
	rm -rf build/*

# --------------------------------------------------------------------------
# Metal-only ECO
# --------------------------------------------------------------------------

.PHONY: drill-layout drill-base-layers drill-base-layers-fault drill-instances \
        drill-instances-fault drill-wires

# The release files are named by relative paths, which the flow's rules do
# not match, so these targets never start the flow.
METAL_RELEASE_ODB ?= build/flow/final.odb
METAL_RELEASE_GDS ?= build/flow/final.gds
METAL_CHANGE      ?= eco/drill/change.tcl
METAL_THREADS     ?= 4
METAL_DIR         := build/drill
METAL_RESULTS      = $(FLOW_BUILD)/orfs/results/asap7/stresa_mfnr/drill

# The stage runs as a flow variant of its own, so the GDS merge finds the
# DEF in the folder that its layer map expects.
METAL_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
             DONT_USE_CELLS='$(FLOW_DONT_USE)' NUM_CORES=$(METAL_THREADS) FLOW_VARIANT=drill

$(METAL_DIR)/release.spef: $(METAL_RELEASE_ODB) flow/extract.tcl
	mkdir -p $(@D)
	$(METAL_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/extract.tcl RUN_LOG_NAME_STEM=metal_eco_extract \
	    STAGE_INPUT=$(abspath $<) STAGE_OUTPUT=$(abspath $@) FLOW_REPORTS=$(abspath $(METAL_DIR))/reports

$(METAL_DIR)/final.odb $(METAL_DIR)/final.v $(METAL_DIR)/final.def &: $(METAL_RELEASE_ODB) $(METAL_DIR)/release.spef \
                 flow/metal_eco.tcl flow/tree_common.tcl flow/wire_hold.tcl flow/eco_common.tcl $(METAL_CHANGE)
	mkdir -p $(METAL_RESULTS)
	time $(METAL_ORFS) run RUN_SCRIPT=$(FLOW_ROOT)/flow/metal_eco.tcl RUN_LOG_NAME_STEM=metal_eco \
	    STAGE_INPUT=$(abspath $<) STAGE_OUTPUT=$(abspath $(METAL_DIR))/final.odb \
	    FLOW_REPORTS=$(abspath $(METAL_DIR))/reports ECO_CHANGE=$(abspath $(METAL_CHANGE)) \
	    METAL_ECO_SPEF=$(abspath $(METAL_DIR))/release.spef FINAL_DEF=$(METAL_RESULTS)/6_final.def \
	    SCAN_CHAINS_FILE=$(FLOW_BUILD)/scan_chains.tsv SCAN_ORDER_FILE=$(FLOW_BUILD)/scan_order.tsv
	cp $(METAL_RESULTS)/6_final.def $(METAL_DIR)/final.def

$(METAL_DIR)/final.gds: $(METAL_DIR)/final.def
	time $(METAL_ORFS) do-gds
	cp $(METAL_RESULTS)/6_final.gds $@

drill-layout: $(METAL_DIR)/final.odb $(METAL_DIR)/final.gds

# Every layer below M1 must hold the same flat shapes in both GDS files.
BASE_LAYERS = $(KLAYOUT_PYTHON) scripts/base_layers.py

drill-base-layers: $(METAL_RELEASE_GDS) $(METAL_DIR)/final.gds
	$(BASE_LAYERS) $^ | tee $(METAL_DIR)/base_layers.log; test $${PIPESTATUS[0]} -eq 0

# One inverter moved by a site in a copy of the drill's GDS must fail the
# check on the base layers.
drill-base-layers-fault: $(METAL_RELEASE_GDS) $(METAL_DIR)/final.gds
	mkdir -p $(METAL_DIR)/fault
	$(KLAYOUT_PYTHON) tests/faults/moved_cell_gds.py $(METAL_DIR)/final.gds $(METAL_DIR)/fault/moved_cell.gds
	status=0; $(BASE_LAYERS) $(METAL_RELEASE_GDS) $(METAL_DIR)/fault/moved_cell.gds \
	    > $(METAL_DIR)/fault/moved_cell.log || status=$$?; \
	    cat $(METAL_DIR)/fault/moved_cell.log; test $$status -eq 1
	grep -q '^FAIL 7/0 Gate drawing' $(METAL_DIR)/fault/moved_cell.log
	grep -q '^base layers: FAIL' $(METAL_DIR)/fault/moved_cell.log

ECO_INSTANCES = $(OPENROAD_PYTHON) scripts/eco_instances.py

drill-instances: $(METAL_RELEASE_ODB) $(METAL_DIR)/final.odb
	$(ECO_INSTANCES) $^ --report $(METAL_DIR)/instances.txt

# One cell given its SLVT twin in a copy of the drill's database must fail
# the check on that cell alone.
drill-instances-fault: $(METAL_RELEASE_ODB) $(METAL_DIR)/final.odb
	mkdir -p $(METAL_DIR)/fault
	cell=$$($(OPENROAD_PYTHON) tests/faults/slvt_twin.py $(METAL_DIR)/final.odb $(METAL_DIR)/fault/slvt_twin.odb | tail -n 1); \
	    echo "SLVT twin on $$cell"; test -n "$$cell" || exit 1; \
	    status=0; $(ECO_INSTANCES) $(METAL_RELEASE_ODB) $(METAL_DIR)/fault/slvt_twin.odb \
	    > $(METAL_DIR)/fault/slvt_twin.log 2>&1 || status=$$?; \
	    cat $(METAL_DIR)/fault/slvt_twin.log; test $$status -eq 1 && \
	    grep -q "^changed $$cell master: " $(METAL_DIR)/fault/slvt_twin.log && \
	    grep -q '^eco instances: 0 missing, 0 added, 1 changed$$' $(METAL_DIR)/fault/slvt_twin.log

# Only the nets that the change connected may have other wires.
drill-wires: $(METAL_RELEASE_ODB) $(METAL_DIR)/final.odb
	status=0; $(ECO_WIRES) $^ --report $(METAL_DIR)/wires.txt > $(METAL_DIR)/wires.log 2>&1 || status=$$?; \
	    cat $(METAL_DIR)/wires.log; test $$status -eq 0
	grep -q '^eco wires: 0 neighbours' $(METAL_DIR)/wires.log
