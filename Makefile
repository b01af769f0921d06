# Niihau-TRK build and test entry points. Run from the repository root.

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
SIGNOFF_OUT ?= build/signoff

.PHONY: test test-quick lane-test unit-test model-test schedule bench mutants flow-ci early floorplan-check signoff clean

# TESTS
test: test-quick bench mutants flow-ci

test-quick: schedule model-test lane-test unit-test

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

bench:
	signoff run signoff/trk.toml --only lock,design,bench -j $(JOBS) --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run signoff/trk.toml --only mutants -j $(JOBS) --out $(SIGNOFF_OUT)/mutants

# FLOW
flow-ci:
	bash .ci/flow.sh

# SIGN-OFF
signoff:
	signoff run signoff/trk.toml -j $(JOBS) --out $(SIGNOFF_OUT)/full

clean:
	rm -rf build/*
