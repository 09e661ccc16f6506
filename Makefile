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
