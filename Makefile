# =============================================================================
# Makefile : build, test and sign-off entry points
# =============================================================================

SHELL  := /bin/bash
PYTHON ?= python3
BUILD  ?= build

.PHONY: all cases model-test bench ci signoff clean

all: ci

# -----------------------------------------------------------------------------
# Reference model and test cases

model-test:
	$(PYTHON) -m unittest model/test_vep_model.py

cases:
	$(PYTHON) model/vep_cases.py

# -----------------------------------------------------------------------------
# Function: lock, design and bench at both levels

bench:
	signoff run signoff/gunma_vep.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top
	signoff run signoff/vep_tile.toml --only lock,design,bench --out $(BUILD)/signoff/bench_tile

# -----------------------------------------------------------------------------
# Levels

-include flow/vep_tile/tile.mk
-include flow/gunma_vep/top.mk

# -----------------------------------------------------------------------------
# Continuous integration

ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
