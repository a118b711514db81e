# =============================================================================
# eco.tcl
# Timing repair on the routed database
# =============================================================================

# Run through ORFS's run target after detailed routing: reads 5_route.odb,
# extracts it and reads the SPEF at each corner, repairs hold and then setup,
# reroutes only the nets whose pins were added or moved, and writes
# 6_1_fill.odb, from which the final report and the GDS are made.
# ECO_HOLD_MARGIN is the hold margin in ps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_routed.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_0_eco_routed.spef
}

set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min

# =============================================================================
# Repair
# =============================================================================

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
global_route -start_incremental

# Input port buffers
# An input held by case analysis was skipped by the flow's port buffering,
# so a port that still meets logic rather than a buffer or delay cell gets
# its buffer here, beside the port.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set logic 0
  foreach load [$net getITerms] {
    if {![string match BUF* [[[$load getInst] getMaster] getName]] && ![string match HB* [[[$load getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [$bterm getBBox]
  set name [$bterm getName]
  set tag [regsub -all {[^A-Za-z0-9_]} $name _]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
    -buffer_name eco_port_buffer_$tag -net_name eco_port_net_$tag
  utl::info FLW 941 "eco: buffer at input port $name"
}

# Scan enable
# Scan enable reaches every scan flop and clock gate, and each of them must
# see it later than its clock by the ports' hold margin. Delay cells at the
# root of its tree serve them all, where hold repair would place one or two
# at each of several thousand pins.
set scan_enable [get_ports -filter "direction == input" *scan_en]
unset_case_analysis $scan_enable
set root [get_nets -of_objects [get_pins -of_objects \
  [get_cells -of_objects [get_pins -of_objects [get_nets [get_full_name $scan_enable]]]] -filter "direction == output"]]
for {set stage 0} {$stage < 8} {incr stage} {
  set worst [lindex [find_timing_paths -path_delay min -from $scan_enable -group_path_count 1] 0]
  set slack [get_property $worst slack]
  utl::info FLW 942 [format "eco: scan enable hold slack %.1f ps after %d delay cells" $slack $stage]
  if {$slack >= $::env(ECO_HOLD_MARGIN)} {
    break
  }
  insert_buffer -net $root -buffer_cell HB4xp67_ASAP7_75t_L \
    -buffer_name eco_scan_enable_delay_$stage -net_name eco_scan_enable_net_$stage
  set delay [get_cells eco_scan_enable_delay_${stage}*]
  set root [get_nets -of_objects [get_pins -of_objects $delay -filter "direction == output"]]
}

# Slew, load and fanout with the scan enable free where ECO_REPAIR_DESIGN
# is 1, since the flow repaired its tree while case analysis held it. Then
# hold with the enable free, and setup with it held low as in functional
# mode.
if {[env_var_exists_and_non_empty ECO_REPAIR_DESIGN] && $::env(ECO_REPAIR_DESIGN)} {
  repair_design
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -verbose
set_case_analysis 0 $scan_enable
repair_timing -setup -setup_margin 0 -verbose
detailed_placement
check_placement -verbose

# Nets of every new or moved cell lose their wires, so that the router
# takes them again from the incremental guides.
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 940 "eco: [dict size $nets] nets rerouted"
global_route -end_incremental

# =============================================================================
# Routing, fill and supplies
# =============================================================================

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
