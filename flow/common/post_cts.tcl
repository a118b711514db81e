# =============================================================================
# post_cts.tcl
# Timing repair against port budgets of the built tree
# =============================================================================

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again here. SDC_FILE is unset in this stage, so FUNC_SDC_FILE names it.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# Hold delay cells
# The platform bars the HB delay cells with its *xp* pattern. They give the
# most hold delay for their area, so hold repair may use them from here on.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

# Setup and hold in functional mode
repair_timing_helper

# Scan enable paths
# Case analysis holds scan enable low in the functional SDC, so its paths to
# the scan flops and clock gates are not timed there. Hold does not depend on
# the period, so they are repaired here with the enable free and the
# functional clock, and the case is then set again.
set scan_enable [get_ports -filter "direction == input" *scan_en]
unset_case_analysis $scan_enable
repair_timing_helper -hold
set_case_analysis 0 $scan_enable

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
