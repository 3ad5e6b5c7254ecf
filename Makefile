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
SIGNOFF = signoff run signoff/tbu.toml

.PHONY: all test ci bench mutants model test-memory test-lanes synth floorplan global-place \
	place cts global-route route final signoff early check-floorplan own-checks scan-shift reset-sim \
	domain-off slvt ir-drop idle-power handoff clean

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

early: global-place
	bash scripts/early.sh $(FLOW_RESULTS)/3_3_place_gp.odb

check-floorplan: global-place
	FLOW_RESULTS=$(FLOW_RESULTS) openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Own checks on the final database
own-checks: scan-shift reset-sim domain-off slvt ir-drop idle-power

scan-shift: final
	bash scripts/scan_shift_sim.sh $(FLOW_RESULTS)/6_final.odb

reset-sim: final
	bash scripts/reset_xsim.sh $(FLOW_RESULTS)/6_final.odb

domain-off: final
	bash scripts/domain_off_sim.sh $(FLOW_RESULTS)/6_final.odb

slvt: final
	SLVT_DESIGN=$(FLOW_RESULTS)/6_final.odb openroad -exit -no_splash scripts/slvt_share.tcl

ir-drop: final
	IR_DB=$(FLOW_RESULTS)/6_final.odb openroad -exit -no_splash -threads 4 scripts/ir_drop.tcl

idle-power: final
	bash scripts/idle_power.sh $(FLOW_RESULTS)/6_final.odb

# Hand-off views
handoff: final
	bash scripts/handoff.sh --results $(FLOW_RESULTS)

# Sign-off
signoff: final
	bash scripts/signoff.sh

clean:
	rm -rf build/flow build/signoff build/handoff
