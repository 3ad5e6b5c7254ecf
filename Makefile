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

.PHONY: all test ci bench mutants model test-memory test-lanes test-latency synth floorplan global-place \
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
	$(MAKE) --no-print-directory eco1-source
	bash $(ECO1_SOURCE)/model/run.sh

test-memory:
	bash scripts/test_memory.sh

test-lanes:
	bash scripts/test_lanes.sh

test-latency:
	bash scripts/test_latency.sh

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

$(ECO_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb flow/eco_swaps.tcl flow/eco.tcl flow/eco_repair.tcl \
		flow/eco_pin_cuts.tcl
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_swaps.tcl RUN_LOG_NAME_STEM=5_4_eco_swaps
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_6_eco_repair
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
# The routed report reads the slow-corner extraction of the last sign-off run.
clock-report: eco
	mkdir -p build/clock
	CLOCK_DB=$(FLOW_RESULTS)/4_1_cts.odb CLOCK_COMPARE_DB=$(FLOW_RESULTS)/4_1_pre_repair_hold_setup.odb \
		openroad -exit -no_splash -threads 4 scripts/clock_report.tcl | tee build/clock/tree.log
	CLOCK_DB=$(ECO_RESULTS)/6_final.odb CLOCK_SPEF=build/signoff/tbu/parasitics/SS.spef \
		CLOCK_COMPARE_DB=$(FLOW_RESULTS)/4_1_pre_repair_hold_setup.odb \
		openroad -exit -no_splash -threads 4 scripts/clock_report.tcl | tee build/clock/routed.log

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

# Release 1.1: overflow count cleared by a write (ECO 1)
# The patch goes onto a copy of the sources, and the ECO stage edits the
# released routed block, so that this checkout still builds release 1.0.
# Thread counts are pinned, because the router repeats exactly only at a
# fixed count.
ECO1_PATCH ?= eco/release_1_1.patch
ECO1_CORES = 4
ECO1_ROUTE_CORES = 6
ECO1_HOME = build/eco1
ECO1_SOURCE = $(ECO1_HOME)/src
ECO1_START = $(ECO_RESULTS)/6_final.odb
ECO1_SYNTH_RESULTS = build/flow/results/asap7/tbu/eco1_synth
ECO1_RESULTS = build/flow/results/asap7/tbu/eco1
ECO1_REPORTS = build/flow/reports/asap7/tbu/eco1
ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=build/flow \
	NUM_CORES=$(ECO1_CORES)
ECO1_SIGNOFF = signoff run signoff/tbu_eco1.toml

.PHONY: eco1 eco1-source eco1-synth eco1-stage eco1-scan-shift eco1-signoff

eco1: $(ECO1_RESULTS)/6_final.gds

eco1-source: $(ECO1_HOME)/source.done

eco1-synth: $(ECO1_SYNTH_RESULTS)/1_synth.odb

eco1-stage: $(ECO1_RESULTS)/5_route.odb

# Patched copy of the sources
$(ECO1_HOME)/source.done: $(ECO1_PATCH) eco/source.sh design.json \
		$(wildcard rtl/* memory/* constraints/* upf/* tb/* doc/* model/*) $(shell find tests -type f)
	bash eco/source.sh $(ECO1_PATCH) $(ECO1_SOURCE)
	touch $@

# Synthesis of the patched RTL with the flow's own settings
# The digest changes only with the RTL or the constraints of the copy.
$(ECO1_HOME)/logic.sha256: $(ECO1_HOME)/source.done
	@test -f $@

$(ECO1_SYNTH_RESULTS)/1_synth.odb: $(ECO1_HOME)/logic.sha256 flow/config.mk flow/synth.tcl \
		flow/check_constraints.tcl flow/check_setup.tcl
	rm -rf build/flow/{results,logs,reports,objects}/asap7/tbu/eco1_synth
	$(ECO1_ORFS) FLOW_VARIANT=eco1_synth \
		VERILOG_FILES="$$(ls $(CURDIR)/$(ECO1_SOURCE)/rtl/*.sv | sort | tr '\n' ' ')" \
		SDC_FILE=$(CURDIR)/$(ECO1_SOURCE)/constraints/tbu.sdc synth

# Netlists of both synthesis runs, flattened for the cone copy
$(ECO1_HOME)/netlist_release.txt: $(FLOW_RESULTS)/1_synth.odb eco/netlist.tcl
	mkdir -p $(ECO1_HOME)
	NETLIST_DB=$< NETLIST_FILE=$@ openroad -no_init -no_splash -threads 1 -exit eco/netlist.tcl

$(ECO1_HOME)/netlist_patched.txt: $(ECO1_SYNTH_RESULTS)/1_synth.odb eco/netlist.tcl
	mkdir -p $(ECO1_HOME)
	NETLIST_DB=$< NETLIST_FILE=$@ openroad -no_init -no_splash -threads 1 -exit eco/netlist.tcl

# ECO stage on the released routed block
ECO1_MARKER_SCRIPTS = eco/markers.tcl eco/marker_pass.tcl eco/check_routing.tcl eco/keepout.tcl eco/wire_digest.tcl
$(ECO1_RESULTS)/5_7_eco1.odb: $(ECO1_START) $(ECO1_HOME)/netlist_release.txt $(ECO1_HOME)/netlist_patched.txt \
		$(ECO1_HOME)/logic.sha256 $(filter-out $(ECO1_MARKER_SCRIPTS),$(wildcard eco/*.tcl)) flow/legalize.tcl \
		flow/supply_connect.tcl flow/eco_pin_cuts.tcl
	$(ECO1_ORFS) FLOW_VARIANT=eco1 ECO1_HOME=$(CURDIR)/$(ECO1_HOME) ECO1_ROUTE_CORES=$(ECO1_ROUTE_CORES) \
		ECO1_SDC=$(CURDIR)/$(ECO1_SOURCE)/constraints/tbu.sdc \
		run RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=5_7_eco1
	cp $(ECO1_RESULTS)/5_route.odb $@

# Rule check with every net released, and repair of its markers
$(ECO1_RESULTS)/5_route.odb: $(ECO1_RESULTS)/5_7_eco1.odb $(ECO1_MARKER_SCRIPTS) eco/hold.tcl
	$(ECO1_ORFS) FLOW_VARIANT=eco1 ECO1_ROUTE_CORES=$(ECO1_ROUTE_CORES) \
		run RUN_SCRIPT=$(CURDIR)/eco/markers.tcl RUN_LOG_NAME_STEM=5_8_eco1_markers

# Fill, final report and GDS of the ECO
$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/5_route.odb
	$(ECO1_ORFS) FLOW_VARIANT=eco1 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Scan shift through the chains of release 1.1
eco1-scan-shift: $(ECO1_RESULTS)/6_final.gds
	bash scripts/scan_shift_sim.sh -o build/scan/eco1 $(ECO1_RESULTS)/6_final.odb $(ECO1_REPORTS)/scan_chains.rpt

eco1-signoff: $(ECO1_RESULTS)/6_final.gds
	$(ECO1_SIGNOFF) --out build/signoff/eco1

# Own checks of release 1.1 on its final database
# The power runs take the release 1.0 testbench, which passes on the patched
# RTL, since the clear changes no workload.
ECO1_OWN_CHECKS = eco1-scan-shift eco1-reset-sim eco1-domain-off eco1-slvt eco1-idle-power eco1-ir-drop
.PHONY: eco1-own-checks eco1-reset-sim eco1-domain-off eco1-slvt eco1-idle-power eco1-ir-drop \
	eco1-clock-report eco1-handoff eco1-handoff-check eco1-test-latency test-clear-window

eco1-own-checks: $(ECO1_OWN_CHECKS)

eco1-reset-sim: $(ECO1_RESULTS)/6_final.gds
	bash scripts/reset_xsim.sh -o build/sims/eco1_reset $(ECO1_RESULTS)/6_final.odb

eco1-domain-off: $(ECO1_RESULTS)/6_final.gds
	bash scripts/domain_off_sim.sh -o build/sims/eco1_domain_off $(ECO1_RESULTS)/6_final.odb \
		$(ECO1_SYNTH_RESULTS)/1_1_yosys_canonicalize.rtlil

eco1-slvt: $(ECO1_RESULTS)/6_final.gds
	SLVT_DESIGN=$(ECO1_RESULTS)/6_final.odb openroad -exit -no_splash scripts/slvt_share.tcl

eco1-ir-drop: $(ECO1_RESULTS)/6_final.gds
	POWER_ACTIVITY_ONLY=1 bash scripts/idle_power.sh -o build/sims/eco1_ir_activity $(ECO1_RESULTS)/6_final.odb
	IR_DB=$(ECO1_RESULTS)/6_final.odb IR_ACTIVITY=build/sims/eco1_ir_activity/peak.activity \
		IR_REPORT_DIR=build/pdn/eco1_ir openroad -exit -no_splash -threads 4 scripts/ir_drop.tcl

eco1-idle-power: $(ECO1_RESULTS)/6_final.gds
	bash scripts/idle_power.sh -o build/sims/eco1_idle_power $(ECO1_RESULTS)/6_final.odb

# Clock tree of the routed ECO, on the slow-corner extraction of its sign-off run
# The new flops have no place before repair, so no register displacement is
# reported. Sign-off's frozen check holds every released register in place.
eco1-clock-report: $(ECO1_RESULTS)/6_final.gds
	mkdir -p build/clock
	CLOCK_DB=$(ECO1_RESULTS)/6_final.odb CLOCK_SPEF=build/signoff/tbu_eco1/parasitics/SS.spef \
		openroad -exit -no_splash -threads 4 scripts/clock_report.tcl | tee build/clock/eco1_routed.log

# Hand-off views of release 1.1, from its own sign-off run
eco1-handoff: $(ECO1_RESULTS)/6_final.gds
	bash scripts/handoff.sh --results $(ECO1_RESULTS) --parasitics build/signoff/tbu_eco1/parasitics \
		--config signoff/tbu_eco1.toml --out build/handoff_eco1

eco1-handoff-check:
	bash scripts/handoff_check.sh --views build/handoff_eco1

# Picture of the ECO 1 block with its new cells marked, from the new-cell list
# of the stage's last timing round
.PHONY: eco1-picture
eco1-picture: $(ECO1_RESULTS)/6_final.gds
	bash scripts/layout_picture.sh $(ECO1_RESULTS)/6_final.odb build/eco1/eco1_block.png 720 \
		"$$(ls -v $(ECO1_RESULTS)/5_7_eco1_new_*.txt | tail -n 1)"

# Acceptance to write on the patched RTL: the same run as test-latency, from a
# copy of its script in the patched sources, so that it builds them
eco1-test-latency: eco1-source
	cp scripts/test_latency.sh $(ECO1_SOURCE)/scripts/test_latency.sh
	bash $(ECO1_SOURCE)/scripts/test_latency.sh

# Zero window of the clear, with the random-delay synchronizer model
test-clear-window: eco1-source
	bash $(ECO1_SOURCE)/scripts/test_clear_window.sh --out $(CURDIR)/build/clear_window $(CURDIR)/$(ECO1_SOURCE)/rtl
