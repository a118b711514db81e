# =============================================================================
# tile.mk
# Make targets of the compute tile flow
# =============================================================================

TILE_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TILE_DIR)/../..)

include $(PROJECT_ROOT)/flow/common/cells.mk

FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 8
TILE_WORK    ?= $(PROJECT_ROOT)/build/flow_tile
TILE_VARIANT ?= base
TILE_RESULTS  = $(TILE_WORK)/results/asap7/vep_tile/$(TILE_VARIANT)

ORFS_CALL = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_DIR)/config.mk \
  WORK_HOME=$(TILE_WORK) \
  FLOW_VARIANT=$(TILE_VARIANT) \
  NUM_CORES=$(NUM_CORES)
ORFS_SYNTH = $(ORFS_CALL) DONT_USE_CELLS="$(SYNTH_DONT_USE)"
ORFS       = $(ORFS_CALL) DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_COMMON   = $(PROJECT_ROOT)/flow/common
STAGE_REPORT  = $(ORFS) run RUN_SCRIPT=$(FLOW_COMMON)/stage_report.tcl
PLATFORM_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
  asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef)

.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-cts tile-global-route
.PHONY: tile-route tile-final tile-eco
.PHONY: tile-report-global-place tile-report-place tile-report-cts tile-report-global-route tile-report-final
.PHONY: tile-check tile-outline tile-picture tile-early

# =============================================================================
# Flow stages
# =============================================================================

# Synthesis runs alone first, because its cell list differs from the rest.
tile-synth:
	$(ORFS_SYNTH) synth

tile-floorplan: tile-synth
	$(ORFS) floorplan

tile-global-place: tile-synth
	$(ORFS) 3_3_place_gp

tile-place: tile-synth
	$(ORFS) place
	cp $(TILE_RESULTS)/3_place.odb $(TILE_WORK)/placed.odb

tile-cts: tile-place
	$(ORFS) cts

tile-global-route: tile-cts
	$(ORFS) grt

tile-route: tile-global-route
	$(ORFS) route

tile-final: tile-route
	$(ORFS) finish

# Setup misses left after routing are closed by threshold-voltage swaps on the
# filled database, and the final report and GDS are then written again. The
# swaps change the database they read, so they run once for each routing.
# An interrupted ECO runs again from the routed database kept at its start.
TILE_ECO_DONE  = $(TILE_RESULTS)/7_eco.done
TILE_ECO_START = $(TILE_RESULTS)/7_eco.started
TILE_ROUTED    = $(TILE_RESULTS)/6_1_fill_routed.odb
tile-eco: tile-final
	if [ ! -f $(TILE_ECO_DONE) ] || [ $(TILE_RESULTS)/5_route.odb -nt $(TILE_ECO_DONE) ]; then \
	  if [ -f $(TILE_ECO_START) ] && [ $(TILE_ECO_START) -nt $(TILE_RESULTS)/5_route.odb ]; then \
	    cp $(TILE_ROUTED) $(TILE_RESULTS)/6_1_fill.odb; \
	  else \
	    cp $(TILE_RESULTS)/6_1_fill.odb $(TILE_ROUTED) && touch $(TILE_ECO_START); \
	  fi && \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_COMMON)/eco_vt_swap.tcl RUN_LOG_NAME_STEM=7_eco_vt_swap && \
	  $(ORFS) finish && \
	  touch $(TILE_ECO_DONE); \
	fi

# =============================================================================
# Reports
# =============================================================================

tile-report-global-place:
	$(STAGE_REPORT) STAGE_ODB=3_3_place_gp.odb RUN_LOG_NAME_STEM=report_3_3_place_gp

tile-report-place:
	$(STAGE_REPORT) STAGE_ODB=3_place.odb RUN_LOG_NAME_STEM=report_3_place

tile-report-cts:
	$(STAGE_REPORT) STAGE_ODB=4_cts.odb RUN_LOG_NAME_STEM=report_4_cts CLOCK_TREE_BUILT=1

tile-report-global-route:
	$(STAGE_REPORT) STAGE_ODB=5_1_grt.odb RUN_LOG_NAME_STEM=report_5_1_grt CLOCK_TREE_BUILT=1 STAGE_GLOBAL_ROUTE=1

tile-report-final:
	$(STAGE_REPORT) STAGE_ODB=6_final.odb RUN_LOG_NAME_STEM=report_6_final CLOCK_TREE_BUILT=1 STAGE_SPEF=$(TILE_RESULTS)/6_final.spef

# One mode's checks of one database: CHECK_ODB=3_3_place_gp.odb CHECK_SDC=path
CHECK_LOG = check_$(basename $(CHECK_ODB))_$(basename $(notdir $(CHECK_SDC)))
tile-check:
	$(ORFS) run RUN_SCRIPT=$(FLOW_COMMON)/flow_checks.tcl RUN_LOG_NAME_STEM=$(CHECK_LOG)
	grep -q "^FLOW CHECKS PASS" $(TILE_WORK)/logs/asap7/vep_tile/$(TILE_VARIANT)/$(CHECK_LOG).log

# Outline for 57% utilization from the placement, for the floorplan settings
tile-outline:
	openroad -python -exit $(TILE_DIR)/outline.py $(TILE_WORK)/placed.odb

tile-picture:
	ODB_FILE=$(TILE_WORK)/placed.odb DEF_FILE=$(TILE_WORK)/placed.def \
	  openroad -exit $(FLOW_HOME)/scripts/write_def.tcl
	klayout -zz -r $(FLOW_COMMON)/layout_picture.py \
	  -rd source=$(TILE_WORK)/placed.def -rd picture=$(TILE_WORK)/placed.png \
	  -rd lefs="$(PLATFORM_LEFS)"

# =============================================================================
# Sign-off
# =============================================================================

tile-early: tile-place
	cd $(PROJECT_ROOT) && signoff run signoff/vep_tile.toml --early $(TILE_WORK)/placed.odb \
	  --out build/signoff_early_tile -j 4
