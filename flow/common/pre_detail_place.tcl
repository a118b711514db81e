# =============================================================================
# pre_detail_place.tcl
# Buffer tree of the scan enable net before legalization
# =============================================================================

# Case analysis holds scan enable low in the functional SDC, so the repair
# before this step left its net (every scan flop and clock gate) unbuffered.
# It is repaired here with the enable free, and the case is then set again.
# This step sets no cell list of its own, so the flow's is applied first.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
set scan_enable [get_ports -filter "direction == input" *scan_en]
unset_case_analysis $scan_enable
repair_design_helper
set_case_analysis 0 $scan_enable
