# =============================================================================
# eco_vt_swap.tcl
# Routed setup misses closed by threshold-voltage swaps
# =============================================================================

# Run through ORFS's run target on the filled database. An SLVT cell has the
# LVT cell's footprint and pins, so a swap needs no routing, only a new final
# report and GDS. A cell is swapped only while its output keeps
# ECO_HOLD_FLOOR ps of hold, so that no hold path is given up for setup.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

proc setup_slack {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

proc hold_slack {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}

utl::info FLW 960 [format "eco: before, setup %.1f ps, hold %.1f ps" [setup_slack] [hold_slack]]

# =============================================================================
# Swaps along the failing paths
# =============================================================================

set block [ord::get_db_block]
set swapped 0
for {set round 0} {$round < 8} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0]
  if {[llength $ends] == 0} {
    break
  }
  # Path ends are freed by the next timing query, so their cells are listed
  # first.
  set cells {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      dict set cells [$pin instance] 1
    }
  }
  set candidates {}
  foreach inst [dict keys $cells] {
    if {$inst eq "NULL"} {
      continue
    }
    set master [get_property $inst ref_name]
    if {![string match *_ASAP7_75t_L $master]} {
      continue
    }
    set faster [lindex [get_lib_cells -quiet */[string range $master 0 end-1]SL] 0]
    if {$faster eq ""} {
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set clock_cell 0
    foreach iterm [$db_inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock_cell 1
      }
    }
    if {$clock_cell} {
      continue
    }
    set hold 1e9
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $output slack_min]
      if {$slack ne "" && $slack ne "INF"} {
        set hold [expr {min($hold, $slack)}]
      }
    }
    if {$hold < $::env(ECO_HOLD_FLOOR)} {
      continue
    }
    dict set candidates $inst $faster
  }
  if {[dict size $candidates] == 0} {
    break
  }
  dict for {inst faster} $candidates {
    replace_cell $inst $faster
    incr swapped
  }
  utl::info FLW 961 [format "eco: round %d, %d failing endpoints, %d cells swapped, setup %.1f ps, hold %.1f ps" \
    $round [llength $ends] [dict size $candidates] [setup_slack] [hold_slack]]
}

utl::info FLW 962 [format "eco: after, %d cells swapped, setup %.1f ps, hold %.1f ps" $swapped [setup_slack] [hold_slack]]
if {$swapped > 0} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
