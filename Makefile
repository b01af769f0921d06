# Niihau-TRK build and test entry points. Run from the repository root.

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
SIGNOFF_OUT ?= build/signoff

.PHONY: test test-quick lane-test unit-test model-test schedule reset-4state bench coverage mutants flow-ci scan-shift signoff clean

# TESTS
test: test-quick bench coverage mutants flow-ci scan-shift

test-quick: schedule model-test lane-test unit-test reset-4state

schedule:
	$(PYTHON) tools/gen_schedule.py --check

model-test:
	$(PYTHON) -m pytest -q tests/model

lane-test:
	bash tests/lane/run.sh

unit-test:
	bash tests/sequencer/run.sh
	bash tests/frontend/run.sh
	bash tests/packet/run.sh

reset-4state:
	bash scripts/reset_4state/run.sh

bench:
	signoff run signoff/trk.toml --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_OUT)/bench

coverage:
	signoff run signoff/trk.toml --only coverage -j $(JOBS) --out $(SIGNOFF_OUT)/coverage

mutants:
	signoff run signoff/trk.toml --only mutants -j 12 --out $(SIGNOFF_OUT)/mutants

# FLOW
flow-ci:
	bash .ci/flow.sh

PLACED ?= build/flow/results/ihp-sg13g2/trk/base/3_place.odb
CHAINS ?= build/flow/results/ihp-sg13g2/trk/base/scan_chains.txt

scan-shift:
	mkdir -p build/dft
	TRK_ODB=$(PLACED) TRK_NETLIST=build/dft/placed.v openroad -exit -no_splash -no_init scripts/scan_shift/write_netlist.tcl
	bash scripts/scan_shift/run.sh build/dft/placed.v $(CHAINS)

# SIGN-OFF
signoff:
	signoff run signoff/trk.toml -j $(JOBS) --out $(SIGNOFF_OUT)/full

clean:
	rm -rf build/*
