# =============================================================================
# config.mk
# ORFS settings of the compute tile by flow stage
# =============================================================================

TILE_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TILE_DIR)/../..)

include $(PROJECT_ROOT)/flow/common/asap7.mk

# =============================================================================
# Design
# =============================================================================

export DESIGN_NAME     = vep_tile
export DESIGN_NICKNAME = vep_tile
export VERILOG_FILES  ?= $(addprefix $(PROJECT_ROOT)/rtl/, \
                           vep_clock_gate.sv \
                           vep_phase_ring.sv \
                           vep_requant.sv \
                           vep_multiplier.sv \
                           vep_lane.sv \
                           vep_coefficient.sv \
                           vep_diff.sv \
                           vep_velocity.sv \
                           vep_stress.sv \
                           vep_lane_schedule.sv \
                           vep_zwindow.sv \
                           vep_halo.sv \
                           vep_tile_slice.sv \
                           vep_tile_control.sv \
                           vep_tile.sv)
export SDC_FILE        = $(PROJECT_ROOT)/flow/sdc/vep_tile_func.sdc
export FUNC_SDC_FILE   = $(PROJECT_ROOT)/flow/sdc/vep_tile_func.sdc

# =============================================================================
# Floorplan
# =============================================================================

# Die and core in um for 57% utilization with scan, the clock tree and every
# repair in, as outline.py gives them from a global route of the current RTL.
# The die is a whole number of 0.432 um by 2.16 um origin steps, and the core
# is inset by 1.08 um (20 sites, 4 rows), so rows, sites and M4 and M5 tracks
# of every placed tile coincide with the top's.
export DIE_AREA  = 0    0    100.656 99.360
export CORE_AREA = 1.08 1.08 99.576  98.280

export FOOTPRINT_TCL = $(TILE_DIR)/pins.tcl

# Power grid, read by pdn.tcl and by pins.tcl, which keeps the M5 pins off
# the strap lanes. Each strap pair is centred TILE_STRAP_OFFSET from the core
# edge, ground first, and the ring lies in the 1.08 um core margin.
export PDN_TCL            = $(TILE_DIR)/pdn.tcl
export TILE_STRAP_WIDTH   = 0.12
export TILE_STRAP_SPACING = 0.072
export TILE_STRAP_PITCH   = 5.4
export TILE_STRAP_OFFSET  = 2.7
export TILE_RING_OFFSET   = 0.084

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# =============================================================================
# Placement
# =============================================================================

export PLACE_DENSITY = 0.66

# =============================================================================
# Clock tree
# =============================================================================

# Hold is repaired 10 ps past zero, and 30 ps on paths from the inputs. Run
# T4 repaired 10 ps everywhere and lost 22 ps of it on the halo inputs by the
# routed SPEF. Run T5 repaired 30 ps everywhere and grew by 3,700 cells to
# 60.6% utilization after the tree. Run T6 repaired the inputs 35 ps past
# zero, and 11 halo inputs then missed setup by up to 9.8 ps, because their
# 350 ps input delay leaves a narrow window between hold and setup.
export HOLD_SLACK_MARGIN  = 10
export INPUT_HOLD_MARGIN  = 20

# Leaves of the register tree are delayed to within this many ps of the
# latest leaf. Run T6's halo registers arrived 54 ps before the mean, which
# cost their inputs that much setup.
export REGISTER_BALANCE_WINDOW = 10

# =============================================================================
# ECO
# =============================================================================

# Setup is swapped to 10 ps past zero by LVT to SLVT swaps, on cells whose
# output keeps 15 ps of hold at FF. Hold is then taken to 8 ps past zero by
# swaps to the next slower flavor, on cells whose output keeps 40 ps of setup
# at SS.
export ECO_SETUP_TARGET = 10
export ECO_HOLD_FLOOR   = 15
export ECO_HOLD_TARGET  = 8
export ECO_SETUP_FLOOR  = 40
