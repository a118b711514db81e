# =============================================================================
# post_global_place.tcl
# Scan chains and supplies after global placement
# =============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

# The port and repair buffers of this step join the supply nets here, since
# the flow connects them only at its final report.
global_connect
