# =============================================================================
# Makefile : build, test and sign-off entry points
# =============================================================================

SHELL     := /bin/bash
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build

.PHONY: all ci model-test cases bench mutants tile-views clean

all: ci

# =============================================================================
# Reference model and test cases
# =============================================================================

model-test:
	$(PYTHON) -m unittest model/test_vep_model.py

cases:
	$(PYTHON) model/vep_cases.py

# =============================================================================
# Function of both levels
# =============================================================================

bench:
	signoff run signoff/gunma_vep.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top
	signoff run signoff/vep_tile.toml --only lock,design,bench --out $(BUILD)/signoff/bench_tile

mutants:
	signoff run signoff/gunma_vep.toml --only mutants --out $(BUILD)/signoff/mutants_top
	signoff run signoff/vep_tile.toml --only mutants --out $(BUILD)/signoff/mutants_tile

# =============================================================================
# Levels: tile-* and top-* targets of each level's own make file
# =============================================================================

tile-%:
	$(MAKE) -f flow/vep_tile/tile.mk $@

top-%:
	$(MAKE) -f flow/gunma_vep/top.mk $@

# Abstract and timing views of the placed tile, one corner a session
TILE_PLACED ?= $(abspath $(BUILD))/flow_tile/results/asap7/vep_tile/base/3_place.odb
TILE_VIEWS  ?= $(abspath $(BUILD))/tile_views

tile-views:
	mkdir -p $(TILE_VIEWS)
	for view in "slow WC" "typ TC" "fast BC"; do \
	  set -- $$view; \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/vep_tile/config.mk \
	    WORK_HOME=$(abspath $(BUILD))/tile_views_work FLOW_VARIANT=base NUM_CORES=2 \
	    CORNERS= CORNER=$$2 run RUN_SCRIPT=$(CURDIR)/scripts/tile_views.tcl \
	    STAGE_ODB=$(TILE_PLACED) VIEWS_DIR=$(TILE_VIEWS) VIEW_NAME=$$1 \
	    FUNC_SDC_FILE=$(CURDIR)/flow/sdc/vep_tile_func.sdc RUN_LOG_NAME_STEM=views_$$1 || exit 1; \
	done

# =============================================================================
# Continuous integration
# =============================================================================

ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
