SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8

.PHONY: all cases test-model bench signoff-function ci signoff clean check-floorplan

all: bench

cases:
	$(PYTHON) model/gen_cases.py

test-model:
	$(PYTHON) -m pytest -q model

bench:
	bash tests/run_bench.sh

signoff-function:
	signoff run signoff/xtc_lane.toml --only lock,design,bench --out build/signoff/function_lane
	signoff run signoff/xtc_top.toml --only lock,design,bench --out build/signoff/function_top

include flow/flow.mk

clean:
	rm -rf build/*

ci:
	THREADS=$(THREADS) bash tests/ci.sh

LANE_RESULTS = build/flow/xtc_lane/results/asap7/xtc_lane/base
TOP_RESULTS = build/flow/xtc_top/results/asap7/xtc_top/base

check-floorplan:
	LEVEL=xtc_lane FLOORPLAN_ODB=$(LANE_RESULTS)/2_floorplan.odb PLACED_ODB=$(LANE_RESULTS)/3_place.odb \
	  CONFIG=flow/xtc_lane/floorplan.mk openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

check-floorplan-top:
	LEVEL=xtc_top FLOORPLAN_ODB=$(TOP_RESULTS)/2_floorplan.odb PLACED_ODB=$(TOP_RESULTS)/3_place.odb \
	  CONFIG=flow/xtc_top/floorplan.mk openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# routing, views and the full sign-off runs are not written yet, so the
# sign-off target stops here rather than report a partial run as a result
signoff:
	@echo "make signoff: the flow ends at placement; routing, GDS and views are still open" >&2
	@exit 1
