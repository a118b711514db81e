# =============================================================================
# stage_report.tcl
# Timing, cell and utilization figures of one stage
# =============================================================================

# Run through ORFS's run target: STAGE_ODB names a database in RESULTS_DIR,
# FUNC_SDC_FILE the SDC, CLOCK_TREE_BUILT = 1 a stage after the tree and
# STAGE_SPEF the parasitics of a routed stage.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_ODB)

# A routed stage is read with its extracted SPEF at each corner, since one
# annotation for both corners leaves the fast corner's hold a few ps off.
source $::env(LAYER_PARASITICS_FILE)
if {[env_var_exists_and_non_empty STAGE_SPEF]} {
  foreach scene {slow fast} {
    read_spef -corner $scene $::env(STAGE_SPEF)
  }
} elseif {[env_var_exists_and_non_empty STAGE_GLOBAL_ROUTE] && $::env(STAGE_GLOBAL_ROUTE)} {
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
# The SDC after the parasitics, as sign-off reads it: its port budgets take
# their reference register when it is read. Read before them on P17's routed
# database, the clock alignment stage read setup -117.6 ps where sign-off
# read -17.6 ps.
set ::clock_tree_built [expr {[env_var_exists_and_non_empty CLOCK_TREE_BUILT] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(FUNC_SDC_FILE)

# =============================================================================
# Cells
# =============================================================================

set block [ord::get_db_block]
set physical {TAPCELL* FILLER* DECAP*}
set counts {cells 0 flops 0 buffers 0 taps 0 slvt 0 lvt 0 rvt 0}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  dict incr counts cells
  if {[string match SDF* $name] || [string match DFF* $name]} {
    dict incr counts flops
  }
  if {[string match BUF* $name] || [string match INV* $name]} {
    dict incr counts buffers
  }
  switch -glob $name {
    *_ASAP7_75t_SL {dict incr counts slvt}
    *_ASAP7_75t_L  {dict incr counts lvt}
    *_ASAP7_75t_R  {dict incr counts rvt}
  }
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double([$block getDbUnitsPerMicron]) ** 2}]

# =============================================================================
# Timing
# =============================================================================

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set setup_wns [sta::worst_slack_scene $slow max]
set setup_tns [sta::total_negative_slack_scene_cmd $slow max]
set hold_wns  [sta::worst_slack_scene $fast min]
set hold_tns  [sta::total_negative_slack_scene_cmd $fast min]

puts "\n=== $::env(STAGE_ODB)"
puts [format "%-28s %d" "cells (no taps or fill)" [dict get $counts cells]]
puts [format "%-28s %d" "flops" [dict get $counts flops]]
puts [format "%-28s %d" "buffers and inverters" [dict get $counts buffers]]
puts [format "%-28s %d" "taps" [dict get $counts taps]]
puts [format "%-28s %.1f %%" "SLVT share" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts [format "%-28s %d LVT, %d SLVT, %d RVT" "flavours" [dict get $counts lvt] [dict get $counts slvt] [dict get $counts rvt]]
puts [format "%-28s %.1f um2" "cell area with taps" $cell_area]
puts [format "%-28s %.1f um2" "core area" $core_area]
puts [format "%-28s %.1f %%" "utilization" [expr {100.0 * $cell_area / $core_area}]]
puts [format "%-28s %.1f ps" "setup WNS at slow" [sta::time_sta_ui $setup_wns]]
puts [format "%-28s %.1f ps" "setup TNS at slow" [sta::time_sta_ui $setup_tns]]
puts [format "%-28s %.1f ps" "hold WNS at fast" [sta::time_sta_ui $hold_wns]]
puts [format "%-28s %.1f ps" "hold TNS at fast" [sta::time_sta_ui $hold_tns]]

# Port registers against the mean arrival of all registers, once the tree is
# built. The latencies come from the sign-off SDC helper that the SDC sources,
# and leave out hardened blocks and SRAMs, as the port budgets do.
if {$::clock_tree_built} {
  set port_registers {}
  set link_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match *scan_en [get_full_name $port]]} {
      lappend link_inputs $port
    }
  }
  foreach pin [concat \
      [get_fanout -from $link_inputs -endpoints_only -flat] \
      [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set name [get_full_name $pin]
    if {[string first / $name] >= 0} {
      lappend port_registers [file dirname $name]
    }
  }
  set port_registers [lsort -unique $port_registers]
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    foreach scene {slow fast} {
      set all {}
      set ports {}
      dict for {pin corners} $pins {
        set latency [expr {[dict get $corners $scene] * 1e12}]
        lappend all $latency
        if {[file dirname [get_full_name $pin]] in $port_registers} {
          lappend ports $latency
        }
      }
      set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
      puts [format "%-28s mean %.1f ps, %d port registers from %+.1f to %+.1f ps" \
        "$clock latency at $scene" $mean [llength $ports] \
        [expr {[tcl::mathfunc::min {*}$ports] - $mean}] [expr {[tcl::mathfunc::max {*}$ports] - $mean}]]
    }
  }
}

# Worst paths, and those of the port budgets
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -from [all_inputs -no_clocks] -group_path_count 3 -format end
report_checks -path_delay max -scenes slow -to [all_outputs] -group_path_count 3 -format end
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -format end
