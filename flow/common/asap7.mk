# =============================================================================
# asap7.mk
# ASAP7 flow settings shared by both levels
# =============================================================================

FLOW_COMMON := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(FLOW_COMMON)/cells.mk

export PLATFORM = asap7

# =============================================================================
# Synthesis
# =============================================================================

export SYNTH_HDL_FRONTEND      = slang
export CORNER                  = WC
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc

# The stock full and half adder map gave slow multipliers on this kit.
export ADDER_MAP_FILE          =

# =============================================================================
# Timing corners and parasitics
# =============================================================================

export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/asap7_rc.tcl

# =============================================================================
# Floorplan
# =============================================================================

export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl

# =============================================================================
# Placement
# =============================================================================

export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/post_global_place.tcl
export PRE_RESIZE_TCL        = $(FLOW_COMMON)/pre_resize.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_COMMON)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/post_detail_place.tcl

# =============================================================================
# Clock tree
# =============================================================================

# Port budgets count from the built tree, so timing is repaired in the hook
# after the SDC has been read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_COMMON)/post_cts.tcl
