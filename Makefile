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
	place cts route final signoff early check-floorplan clean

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

route:
	$(ORFS) route

final:
	$(ORFS) finish

early: global-place
	bash scripts/early.sh $(FLOW_RESULTS)/3_3_place_gp.odb

check-floorplan: global-place
	FLOW_RESULTS=$(FLOW_RESULTS) openroad -exit -no_splash -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Sign-off
signoff: final
	$(SIGNOFF) --out build/signoff/tbu

clean:
	rm -rf build/flow build/signoff
