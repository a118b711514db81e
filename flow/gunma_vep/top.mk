# =============================================================================
# top.mk
# Make targets of the cluster top's flow
# =============================================================================

TOP_FLOW  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT   := $(abspath $(TOP_FLOW)/../..)
FLOW_HOME ?= /opt/orfs/flow

include $(PROJECT)/flow/common/cells.mk

TOP_BUILD    ?= $(PROJECT)/build/flow_top
TILE_VIEWS   ?= $(PROJECT)/build/handoff/vep_tile
FLOW_VARIANT ?= base
NUM_CORES    ?= 8
TOP_RESULTS   = $(TOP_BUILD)/results/asap7/gunma_vep/$(FLOW_VARIANT)

ORFS = cd $(TOP_BUILD) && $(MAKE) -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(TOP_FLOW)/config.mk \
         WORK_HOME=$(TOP_BUILD) \
         FLOW_VARIANT=$(FLOW_VARIANT) \
         NUM_CORES=$(NUM_CORES)

.PHONY: top-synth top-floorplan top-global-place top-place top-cts top-global-route top-route top-final top-eco
.PHONY: top-report-global-place top-report-place top-report-cts top-report-global-route top-report-final
.PHONY: top-early top-flow-check top-check top-check-bad top-image top-clean

# Synthesis runs alone first, because its cell list differs from the rest.
top-synth:
	mkdir -p $(TOP_BUILD)
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v

top-floorplan: top-synth
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" floorplan

top-global-place: top-floorplan
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" 3_3_place_gp

top-place: top-floorplan
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" place

top-cts: top-place
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" cts

# Global route repairs slew and setup but not hold. On run P11 its parasitics
# read the register leaves behind the balance cells up to 77 ps apart at FF
# where placement estimates had them within hold, and the hold repair had
# worked 2,147 endpoints for 50 minutes with the worst unmoved. The placed
# ECO repairs hold on the extracted wires.
top-global-route: top-cts
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" HOLD_SLACK_MARGIN=-1000 grt

top-route: top-global-route
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" route

# Tile GDS for the merge, with the tile's via cells under names of their own
TILE_MERGE_GDS = $(TOP_BUILD)/tile_gds/vep_tile.gds
$(TILE_MERGE_GDS): $(TILE_VIEWS)/6_final.gds $(TOP_FLOW)/tile_gds.py
	mkdir -p $(dir $@)
	klayout -b -r $(TOP_FLOW)/tile_gds.py -rd source=$< -rd target=$@

top-final: top-route $(TILE_MERGE_GDS)
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" finish

# Nets named as a cell are renamed first (net_names.tcl). Routing moves the
# tile tree against the register tree, so the two are
# aligned again on the extracted SPEF. Two rounds of placed repairs with
# incremental routing follow, each extracted again: the second makes no
# clock edits and repairs on the routed wires of the nets that the first
# timed on placement estimates (run P10). The last misses are closed by
# flavor swaps, and the final report and GDS are then written again.
# The swaps change the database they read, so they run once for each routing.
# The ECO stages rewrite 6_1_fill.odb, so the routed database is kept at the
# chain's start and put back when an interrupted chain runs again.
TOP_ECO_DONE  = $(TOP_RESULTS)/7_eco.done
TOP_ECO_START = $(TOP_RESULTS)/7_eco.started
TOP_ROUTED    = $(TOP_RESULTS)/6_1_fill_routed.odb
top-eco: top-final
	if [ ! -f $(TOP_ECO_DONE) ] || [ $(TOP_RESULTS)/5_route.odb -nt $(TOP_ECO_DONE) ]; then \
	  if [ -f $(TOP_ECO_START) ] && [ $(TOP_ECO_START) -nt $(TOP_RESULTS)/5_route.odb ]; then \
	    cp $(TOP_ROUTED) $(TOP_RESULTS)/6_1_fill.odb; \
	  else \
	    cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_ROUTED) && touch $(TOP_ECO_START); \
	  fi && \
	  $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" run RUN_SCRIPT=$(TOP_FLOW)/net_names.tcl RUN_LOG_NAME_STEM=7_eco_net_names && \
	  $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" run RUN_SCRIPT=$(TOP_FLOW)/eco_clock_align.tcl RUN_LOG_NAME_STEM=7_eco_clock_align && \
	  $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" run RUN_SCRIPT=$(TOP_FLOW)/eco_place_route.tcl RUN_LOG_NAME_STEM=7_eco_place_route && \
	  $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" finish && \
	  $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" run RUN_SCRIPT=$(TOP_FLOW)/eco_place_route.tcl RUN_LOG_NAME_STEM=7_eco_place_route_2 ECO_CLOCK_EDITS=0 && \
	  $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" finish && \
	  $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" run RUN_SCRIPT=$(PROJECT)/flow/common/eco_vt_swap.tcl RUN_LOG_NAME_STEM=7_eco_vt_swap && \
	  $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" finish && \
	  touch $(TOP_ECO_DONE); \
	fi

# Stage figures: timing at SS and FF, cells, SLVT share
STAGE_REPORT = $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" run RUN_SCRIPT=$(PROJECT)/flow/common/stage_report.tcl

top-report-global-place:
	$(STAGE_REPORT) STAGE_ODB=3_3_place_gp.odb RUN_LOG_NAME_STEM=report_3_3_place_gp

top-report-place:
	$(STAGE_REPORT) STAGE_ODB=3_place.odb RUN_LOG_NAME_STEM=report_3_place

top-report-cts:
	$(STAGE_REPORT) STAGE_ODB=4_cts.odb RUN_LOG_NAME_STEM=report_4_cts CLOCK_TREE_BUILT=1

top-report-global-route:
	$(STAGE_REPORT) STAGE_ODB=5_1_grt.odb RUN_LOG_NAME_STEM=report_5_1_grt CLOCK_TREE_BUILT=1 STAGE_GLOBAL_ROUTE=1

top-report-final:
	$(STAGE_REPORT) STAGE_ODB=6_final.odb RUN_LOG_NAME_STEM=report_6_final CLOCK_TREE_BUILT=1 STAGE_SPEF=$(TOP_RESULTS)/6_final.spef

top-early: top-synth
	cd $(PROJECT) && signoff run signoff/gunma_vep.toml --early $(TOP_BUILD)/synth.v --out build/signoff_early_top

# One mode's checks of one database: CHECK_ODB=3_3_place_gp.odb CHECK_SDC=path
CHECK_LOG = check_$(basename $(CHECK_ODB))_$(basename $(notdir $(CHECK_SDC)))
top-flow-check:
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" run RUN_SCRIPT=$(PROJECT)/flow/common/flow_checks.tcl RUN_LOG_NAME_STEM=$(CHECK_LOG)
	grep -q "^FLOW CHECKS PASS" $(TOP_BUILD)/logs/asap7/gunma_vep/$(FLOW_VARIANT)/$(CHECK_LOG).log

top-check: top-place
	openroad -python $(PROJECT)/scripts/check_floorplan.py top $(TOP_RESULTS)/3_place.odb $(TOP_FLOW)/config.mk

# The check must fail on a placed database with planted faults.
top-check-bad: top-place
	PLACED_ODB=$(TOP_RESULTS)/3_place.odb BAD_ODB=$(TOP_BUILD)/bad_floorplan.odb openroad -exit $(PROJECT)/tests/cases/check_floorplan_bad.tcl
	! openroad -python $(PROJECT)/scripts/check_floorplan.py top $(TOP_BUILD)/bad_floorplan.odb $(TOP_FLOW)/config.mk

# Picture of the placed top
top-image: top-place
	openroad -python $(TOP_FLOW)/layout_image.py $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/3_place_$(FLOW_VARIANT).png

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects $(TOP_BUILD)/synth.v
