SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8

.PHONY: all cases test-model bench signoff-function ci signoff clean check-floorplan check-floorplan-top
.PHONY: scan-shift reset-four-state flat-checks idle-power handoff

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

# the project's own checks on the sign-off outputs of both levels
SIGNOFF_LANE = build/signoff/xtc_lane
SIGNOFF_TOP = build/signoff/xtc_top

scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SIGNOFF_LANE)/layout/final.v --work build/checks/scan_lane
	$(PYTHON) scripts/scan_shift.py $(SIGNOFF_LANE)/layout/final.v $(SIGNOFF_TOP)/layout/final.v --work build/checks/scan_top

reset-four-state:
	RESET_FOUR_STATE_OUT=build/checks/reset bash scripts/reset_four_state.sh

flat-checks:
	bash scripts/flat_checks.sh

idle-power:
	bash scripts/idle_power.sh --out build/checks/idle_power

# hand-off of both levels from the routed databases, the sign-off outputs and
# the capture-skew and idle-power reports; it rebuilds none of them
handoff:
	bash scripts/handoff.sh

# every level from this checkout to GDS, the sign-off command on each, and the
# project's own checks
signoff:
	THREADS=$(THREADS) bash scripts/signoff_all.sh
