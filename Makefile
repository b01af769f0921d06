# Niihau-TRK build and test entry points. Run from the repository root.

SHELL := /bin/bash
PYTHON ?= python3
JOBS ?= 8
SIGNOFF_OUT ?= build/signoff

.PHONY: test test-quick lane-test unit-test model-test schedule reset-4state bench coverage mutants flow-ci scan-shift flow eco signoff handoff clean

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
# The flow to GDS, the ECO passes, the sign-off command, then the project's
# own checks on the same database. Every step runs, and any failure fails
# the target.
VARIANT ?= base
SIGNED = $(VARIANT)_eco
RESULTS = build/flow/results/ihp-sg13g2/trk/$(SIGNED)
FINAL = $(RESULTS)/6_final.odb

flow:
	bash flow/run.sh FLOW_VARIANT=$(VARIANT)

# The ECO passes of flow/eco_passes.sh on the routed block of VARIANT, the
# last into flow variant VARIANT_eco.
eco: flow
	bash flow/eco_passes.sh $(VARIANT)

signoff: eco
	status=0; \
	signoff run signoff/trk.toml -D variant=$(SIGNED) -j $(JOBS) --out $(SIGNOFF_OUT)/$(SIGNED) || status=1; \
	$(MAKE) scan-shift PLACED=$(FINAL) CHAINS=$(RESULTS)/scan_chains.txt || status=1; \
	bash scripts/reset_4state/run.sh || status=1; \
	for corner in slow fast; do \
	  bash flow/run.sh run FLOW_VARIANT=$(SIGNED) RUN_SCRIPT=$$PWD/scripts/clock_tree.tcl \
	    RUN_LOG_NAME_STEM=clock_tree_$$corner TRK_CORNER=$$corner TRK_ODB=$$PWD/$(FINAL) || status=1; \
	done; \
	bash scripts/check_floorplan.sh $(FINAL) routed || status=1; \
	sta -no_init -no_splash -exit scripts/stage_balance.tcl || status=1; \
	exit $$status

# HAND-OFF
handoff:
	bash scripts/handoff/run.sh $(SIGNED)

clean:
	rm -rf build/*
