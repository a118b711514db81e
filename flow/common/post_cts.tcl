# =============================================================================
# post_cts.tcl
# Timing repair against port budgets of the built tree
# =============================================================================

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again here. SDC_FILE is unset in this stage, so FUNC_SDC_FILE names it.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# Register tree balance, unless the level's own hook has done it. The mean
# arrival moves with it, so the SDC is read again.
if {[info exists ::env(REGISTER_BALANCE_WINDOW)] && ![info exists ::registers_balanced]} {
  source [file join [file dirname [info script]] balance_registers.tcl]
  read_sdc $::env(FUNC_SDC_FILE)
  estimate_parasitics -placement
}

# Hold delay cells
# The platform bars the HB delay cells with its *xp* pattern. They give the
# most hold delay for their area, so hold repair may use them from here on.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

# Setup and hold in functional mode
repair_timing_helper

# Extra hold margin at the inputs
# Routing moved the input capture flops of run T4 up to 22 ps later against
# the tree's mean, and the halo inputs lost that much hold by the routed SPEF.
# Their minimum input delay is lowered by INPUT_HOLD_MARGIN for one more hold
# repair, and the SDC is then read again.
if {[info exists ::env(INPUT_HOLD_MARGIN)]} {
  set_input_delay {*}$::outside -min [expr {$::input_min - $::env(INPUT_HOLD_MARGIN)}] [all_inputs -no_clocks]
  repair_timing_helper -hold
  read_sdc $::env(FUNC_SDC_FILE)
}

# Scan enable paths
# Case analysis holds scan enable low in the functional SDC, so its paths to
# the scan flops and clock gates are not timed there. Hold does not depend on
# the period, so they are repaired here with the enable free and the
# functional clock, and the case is then set again.
set scan_enable [get_ports -filter "direction == input" *scan_en]
unset_case_analysis $scan_enable

# Slew and load of the enable's tree, which the earlier repairs skipped as
# a constant net
repair_design_helper

# The enable must reach every scan flop and clock gate later than its clock
# by the port's hold margin. Delay cells between the port and its buffer
# serve them all, where hold repair would pad each of several thousand pins.
# Each drives only the next one's input, because an HB cell at the root of
# the tree broke the slew limit on 36 SE pins (run T6).
set first [get_cells -of_objects [get_pins -of_objects [get_nets [get_full_name $scan_enable]]]]
for {set stage 0} {$stage < 8} {incr stage} {
  set worst [lindex [find_timing_paths -path_delay min -from $scan_enable -group_path_count 1] 0]
  set slack [get_property $worst slack]
  utl::info FLW 950 [format "post_cts: scan enable hold slack %.1f ps behind %d delay cells" $slack $stage]
  if {$slack >= $::env(HOLD_SLACK_MARGIN)} {
    break
  }
  set input [get_pins -of_objects $first -filter "direction == input"]
  insert_buffer -net [get_nets -of_objects $input] -load_pins $input -buffer_cell HB4xp67_ASAP7_75t_L \
    -buffer_name scan_enable_delay_$stage -net_name scan_enable_delayed_$stage
  set first [get_cells scan_enable_delay_${stage}*]
}
repair_timing_helper -hold
set_case_analysis 0 $scan_enable

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
