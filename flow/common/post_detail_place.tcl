# =============================================================================
# post_detail_place.tcl
# Supply connections of the placement buffers
# =============================================================================

# The flow connects supplies only at its final report, so the buffers that
# repair added before detailed placement are connected here.
global_connect
