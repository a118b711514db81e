# =============================================================================
# asap7_rc.tcl
# Wire parasitics for placement-stage estimates
# =============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um, but the tree is routed on M4
# and M5, whose figure is about 19.
set_wire_rc -clock -layer M5
