# Afton-TBU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

NUM_CORES ?= 8
FLOW_VARIANT ?= base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=build/flow \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES)
FLOW_RESULTS = build/flow/results/asap7/tbu/$(FLOW_VARIANT)
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=build/flow \
	FLOW_VARIANT=eco \
	NUM_CORES=$(NUM_CORES)
ECO_RESULTS = build/flow/results/asap7/tbu/eco
SIGNOFF = signoff run signoff/tbu.toml

.PHONY: all test ci bench mutants model test-memory test-lanes test-latency test-domain-clock synth floorplan global-place \
	place cts global-route route final eco signoff early check-floorplan own-checks scan-shift reset-sim \
	domain-off slvt ir-drop idle-power clock-report handoff handoff-check clean

all: global-place

# Continuous integration
test: ci
ci:
	bash scripts/ci.sh

# Function
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/mutants

model:
	bash model/run.sh

test-memory:
	bash scripts/test_memory.sh

test-lanes:
	bash scripts/test_lanes.sh

test-latency:
	bash scripts/test_latency.sh

test-domain-clock:
	bash scripts/test_domain_clock.sh

# Flow stages
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) 3_3_place_gp

place:
	$(ORFS) place

cts:
	$(ORFS) cts

global-route:
	$(ORFS) grt

route:
	$(ORFS) route

final:
	$(ORFS) finish

# Timing ECO on the routed block, then its finish stage and GDS
eco: final
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb flow/eco_swaps.tcl flow/eco.tcl flow/eco_clock_sinks.tcl \
		flow/eco_repair.tcl flow/eco_fill.tcl flow/eco_pin_cuts.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_swaps.tcl RUN_LOG_NAME_STEM=5_4_eco_swaps
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_clock_sinks.tcl RUN_LOG_NAME_STEM=5_5_1_eco_clock_sinks
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_6_eco_repair
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_fill.tcl RUN_LOG_NAME_STEM=5_7_eco_fill
	$(ECO_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

early: global-place
	bash scripts/early.sh $(FLOW_RESULTS)/3_3_place_gp.odb

check-floorplan: global-place
	FLOW_RESULTS=$(FLOW_RESULTS) openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Own checks on the final database
own-checks: scan-shift reset-sim domain-off slvt idle-power ir-drop

# The ECO changes no logic, so the chains and the synthesis checkpoint are
# those of the flow run that it starts from.
scan-shift: eco
	bash scripts/scan_shift_sim.sh $(ECO_RESULTS)/6_final.odb \
		build/flow/reports/asap7/tbu/$(FLOW_VARIANT)/scan_chains.rpt

reset-sim: eco
	bash scripts/reset_xsim.sh $(ECO_RESULTS)/6_final.odb

domain-off: eco
	bash scripts/domain_off_sim.sh $(ECO_RESULTS)/6_final.odb \
		$(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil

slvt: eco
	SLVT_DESIGN=$(ECO_RESULTS)/6_final.odb openroad -exit -no_splash scripts/slvt_share.tcl

ir-drop: eco
	POWER_ACTIVITY_ONLY=1 bash scripts/idle_power.sh -o build/sims/ir_activity $(ECO_RESULTS)/6_final.odb
	IR_DB=$(ECO_RESULTS)/6_final.odb IR_ACTIVITY=build/sims/ir_activity/peak.activity \
		openroad -exit -no_splash -threads 4 scripts/ir_drop.tcl

idle-power: eco
	bash scripts/idle_power.sh $(ECO_RESULTS)/6_final.odb

# Clock tree after the tree stage and on the routed block
# The routed reports read the extraction of the last sign-off run, one corner
# a session, and compare with release 1.1.
clock-report: eco
	mkdir -p build/clock
	CLOCK_DB=$(FLOW_RESULTS)/4_1_cts.odb CLOCK_COMPARE_DB=$(FLOW_RESULTS)/4_1_pre_repair_hold_setup.odb \
		openroad -exit -no_splash -threads 4 scripts/clock_report.tcl | tee build/clock/tree.log
	CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=build/signoff/tbu/parasitics/SS.spef \
		CLOCK_COMPARE_DB=$(FLOW_RESULTS)/4_1_pre_repair_hold_setup.odb CLOCK_REFERENCE=runs/clock_tree_1_1.txt \
		openroad -exit -no_splash -threads 4 scripts/clock_report.tcl | tee build/clock/routed.log
	CLOCK_CORNER=TT CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=build/signoff/tbu/parasitics/TT.spef \
		CLOCK_REFERENCE=runs/clock_tree_1_1.txt \
		openroad -exit -no_splash -threads 4 scripts/clock_report.tcl | tee build/clock/routed_tt.log
	CLOCK_CORNER=FF CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=build/signoff/tbu/parasitics/FF.spef \
		CLOCK_REFERENCE=runs/clock_tree_1_1.txt \
		openroad -exit -no_splash -threads 4 scripts/clock_report.tcl | tee build/clock/routed_ff.log
	grep -h '^FIGURE clock_gclk_port_register_mean_' build/clock/routed.log build/clock/routed_tt.log \
		build/clock/routed_ff.log > build/clock/port_register_mean.txt

# Hand-off views
# The views take sign-off's parasitics, so sign-off must have run on the ECO's
# database first.
handoff: eco
	bash scripts/handoff.sh --results $(ECO_RESULTS)

handoff-check:
	bash scripts/handoff_check.sh --views build/handoff

# Sign-off
signoff: eco
	bash scripts/signoff.sh

clean:
	rm -rf build/flow build/signoff build/handoff

# Zero window of the OVERFLOW_COUNT clear, with a synchronizer model that takes
# each changing bit one cycle late at random
.PHONY: test-clear-window
test-clear-window:
	bash scripts/test_clear_window.sh --out $(CURDIR)/build/clear_window $(CURDIR)/rtl

# LEF pin comparison with release 1.1, on its good and bad test inputs
.PHONY: test-lef-pins test-spares
test-lef-pins:
	python3 tests/lef/test_lef_pins.py

# Floorplan check on placed databases with the spares of one region taken out
test-spares: global-place
	bash tests/spares/run.sh $(FLOW_RESULTS)
