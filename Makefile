# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================
SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
LEVELS  := tuba_interp tuba_gen tuba_sfg

.PHONY: all vectors unit bench function four-state scan-shift ci early signoff clean

all: vectors

# ----------------------------------------------------------------------------
# Model vectors
# ----------------------------------------------------------------------------
vectors:
	$(PYTHON) model/vectors.py

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run signoff/tuba_sfg.toml --only lock,design,bench --out build/signoff/bench

# The partitions are tested where they stand, in the strip's bench.
function:
	$(SIGNOFF) run signoff/tuba_interp.toml --only lock,design --out build/signoff/ci_tuba_interp
	$(SIGNOFF) run signoff/tuba_gen.toml --only lock,design --out build/signoff/ci_tuba_gen
	$(SIGNOFF) run signoff/tuba_sfg.toml --only lock,design,bench,mutants --out build/signoff/ci_tuba_sfg

unit:
	$(PYTHON) tests/unit/gen/run.py
	sh tests/unit/interp/run.sh
	sh tests/unit/top/run_gain.sh
	sh tests/unit/top/run_top.sh
	sh tests/unit/top/run_generator_path.sh

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
-include flow/flow.mk

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
four-state:
	bash scripts/four_state_reset.sh

# Needs the placed databases of every level.
scan-shift:
	bash scripts/scan_shift.sh

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
early: flow-ci synth-tuba_gen synth-tuba_sfg
	$(SIGNOFF) run signoff/tuba_interp.toml --early $(FLOW_BUILD)/tuba_interp/3_global.odb \
	    --out build/signoff/early_tuba_interp
	$(SIGNOFF) run signoff/tuba_gen.toml --early $(FLOW_BUILD)/tuba_gen/synth.v \
	    --out build/signoff/early_tuba_gen
	$(SIGNOFF) run signoff/tuba_sfg.toml --early $(FLOW_BUILD)/tuba_sfg/synth.v \
	    --out build/signoff/early_tuba_sfg

ci: unit four-state function early

clean:
	rm -rf build/*
