# =============================================================================
# Makefile : build, test and sign-off entry points
# =============================================================================

SHELL     := /bin/bash
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow
BUILD     ?= build

.PHONY: all ci model-test cases bench bench12 slice-valid mutants tile-views clean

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

# The 12-tile build on its own cases
bench12:
	scripts/bench12.sh
	scripts/bench12.sh --bad

# Result-slice valid bits, on the design and on broken tiles
slice-valid:
	scripts/slice_valid_check.sh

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

# Abstract and timing views of a level, one corner a session: from the
# placement by default, or from a later stage with VIEW_TREE=1 and, once
# routed, its SPEF
TILE_PLACED ?= $(abspath $(BUILD))/flow_tile/results/asap7/vep_tile/base/3_place.odb
TILE_VIEWS  ?= $(abspath $(BUILD))/tile_views
VIEW_TREE   ?= 0
VIEW_SPEF   ?=

# views LEVEL_CONFIG DATABASE FOLDER WORK EXTRA
define views
	mkdir -p $(3)
	for view in "slow WC" "typ TC" "fast BC"; do \
	  set -- $$view; \
	  $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) \
	    WORK_HOME=$(4) FLOW_VARIANT=base NUM_CORES=2 \
	    CORNERS= CORNER=$$2 TILE_VIEW_CORNER=$$1 run RUN_SCRIPT=$(CURDIR)/scripts/views.tcl \
	    STAGE_ODB=$(2) VIEWS_DIR=$(3) VIEW_NAME=$$1 RUN_LOG_NAME_STEM=views_$$1 \
	    CLOCK_TREE_BUILT=$(VIEW_TREE) SPEF_FILE=$(VIEW_SPEF) $(5) || exit 1; \
	done
endef

tile-views:
	$(call views,$(CURDIR)/flow/vep_tile/config.mk,$(TILE_PLACED),$(TILE_VIEWS),$(abspath $(BUILD))/tile_views_work,FUNC_SDC_FILE=$(CURDIR)/flow/sdc/vep_tile_func.sdc)

# =============================================================================
# Hand-off: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC
# =============================================================================

HANDOFF     ?= $(abspath $(BUILD))/handoff
TILE_FINAL   = $(abspath $(BUILD))/flow_tile/results/asap7/vep_tile/base
TOP_FINAL    = $(abspath $(BUILD))/flow_top/results/asap7/gunma_vep/base
FINAL_FILES  = 6_final.gds 6_final.v 6_final.spef 6_final.sdc 6_final.odb

# Run names of the databases that the views come from, for the manifests
TILE_RUN ?= T12
TOP_RUN  ?= P19

.PHONY: handoff tile-handoff top-handoff top-views tile-signoff signoff

tile-handoff:
	$(MAKE) -f flow/vep_tile/tile.mk tile-eco
	$(call views,$(CURDIR)/flow/vep_tile/config.mk,$(TILE_FINAL)/6_final.odb,$(HANDOFF)/vep_tile,$(abspath $(BUILD))/views_work_tile,FUNC_SDC_FILE=$(CURDIR)/flow/sdc/vep_tile_func.sdc CLOCK_TREE_BUILT=1 SPEF_FILE=$(TILE_FINAL)/6_final.spef)
	cd $(TILE_FINAL) && cp $(FINAL_FILES) $(HANDOFF)/vep_tile/
	$(PYTHON) scripts/manifest.py $(HANDOFF)/vep_tile --run $(TILE_RUN)

top-handoff: tile-handoff top-views

# The top's flow and views alone, for a run beside the tile's sign-off
top-views:
	$(MAKE) -j1 -f flow/gunma_vep/top.mk top-eco TILE_VIEWS=$(HANDOFF)/vep_tile
	$(call views,$(CURDIR)/flow/gunma_vep/config.mk,$(TOP_FINAL)/6_final.odb,$(HANDOFF)/gunma_vep,$(abspath $(BUILD))/views_work_top,FUNC_SDC_FILE=$(CURDIR)/flow/sdc/gunma_vep_func.sdc TILE_VIEWS=$(HANDOFF)/vep_tile CLOCK_TREE_BUILT=1 SPEF_FILE=$(TOP_FINAL)/6_final.spef)
	openroad -python scripts/lef_keepout.py $(HANDOFF)/gunma_vep/gunma_vep.lef $(TOP_FINAL)/6_final.odb
	cd $(TOP_FINAL) && cp $(FINAL_FILES) $(HANDOFF)/gunma_vep/
	$(PYTHON) scripts/manifest.py $(HANDOFF)/gunma_vep --run $(TOP_RUN)

handoff: top-handoff

# Every level rebuilt to GDS, then the sign-off command and the project's
# own checks on the final databases. The tile's sign-off (6 cores) runs
# beside the top's flow (8 cores) once the tile's views are written.
TILE_SIGNOFF_CORES ?= 6
tile-signoff:
	mkdir -p $(BUILD)/signoff
	-signoff run signoff/vep_tile.toml --out $(BUILD)/signoff/vep_tile -j $(TILE_SIGNOFF_CORES) >$(BUILD)/signoff/vep_tile.log 2>&1
	grep -h "^SIGNOFF" $(BUILD)/signoff/vep_tile.log

signoff:
	$(MAKE) tile-handoff
	$(MAKE) -j2 tile-signoff top-views
	scripts/signoff.sh $(HANDOFF) --tile-done

# =============================================================================
# Continuous integration
# =============================================================================

ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
