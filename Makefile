# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================
SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
LEVELS  := tuba_interp tuba_gen tuba_sfg

.PHONY: all vectors unit bench ci early signoff clean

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

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
-include flow/flow.mk

clean:
	rm -rf build/*
