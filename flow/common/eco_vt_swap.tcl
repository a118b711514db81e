# =============================================================================
# eco_vt_swap.tcl
# Routed timing misses closed by threshold-voltage swaps
# =============================================================================

# Run through ORFS's run target on the filled database. The three flavors of
# a cell share footprint and pins, so a swap needs no routing, only a new
# final report and GDS. Setup paths are taken to ECO_SETUP_TARGET ps by LVT
# to SLVT swaps on cells whose output keeps ECO_HOLD_FLOOR ps of hold. Pins
# over the slew limit then get a faster driver. Hold paths are last taken to
# ECO_HOLD_TARGET ps by swaps to the next slower flavor on cells whose output
# keeps ECO_SETUP_FLOOR ps of setup. The targets
# stand above zero because sign-off's own extraction read run T8 6.7 ps worse
# in setup than the flow did, and flat timing at the top reads hold inside a
# block a few ps worse than the block alone.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb

# The top reads its SDC after the parasitics, as sign-off does, since the
# port budgets take their reference register when the SDC is read
# (eco_place_route.tcl), and then moves them to sign-off's reference at each
# corner. The tile's flow leaves PORT_BUDGETS_TCL unset and keeps the order
# and references of its signed-off runs T10 and T12.
set top_budgets [info exists ::env(PORT_BUDGETS_TCL)]
set ::clock_tree_built 1
if {!$top_budgets} {
  read_sdc $::env(FUNC_SDC_FILE)
}
source $::env(LAYER_PARASITICS_FILE)
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
if {$top_budgets} {
  read_sdc $::env(FUNC_SDC_FILE)
  source $::env(PORT_BUDGETS_TCL)
  align_port_budgets core_clk slow fast $::env(RESULTS_DIR)/eco_port_budgets.sdc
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
set setup_target $::env(ECO_SETUP_TARGET)
set hold_target  $::env(ECO_HOLD_TARGET)
# Pin slacks are not brought up to date after replace_cell on their own, so
# a worst-slack query updates the timing first.
proc output_slack {inst kind} {
  sta::worst_slack_cmd [expr {$kind eq "slack_min" ? "min" : "max"}]
  set worst 1e9
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $output $kind]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set swapped 0
for {set round 0} {$round < 8} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $setup_target]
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
    if {[output_slack $inst slack_min] < $::env(ECO_HOLD_FLOOR)} {
      continue
    }
    dict set candidates $inst [list $master $faster]
  }

  # Swaps on one path add up, and a faster cell can also move hold paths
  # that do not pass through it, so each swap is timed on its own and taken
  # back if the worst hold of the block drops.
  set kept 0
  dict for {inst masters} $candidates {
    lassign $masters master faster
    set hold_before [hold_slack]
    replace_cell $inst $faster
    if {[hold_slack] < min($hold_before, $::env(ECO_HOLD_FLOOR))} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    } else {
      incr kept
    }
  }
  if {$kept == 0} {
    break
  }
  incr swapped $kept
  utl::info FLW 961 [format "eco: round %d, %d failing endpoints, %d cells swapped, setup %.1f ps, hold %.1f ps" \
    $round [llength $ends] $kept [setup_slack] [hold_slack]]
}

# =============================================================================
# Faster drivers of pins over the slew limit
# =============================================================================

# Run T9 left one hold delay cell (HB4xp67) driving a halo input buffer at
# 354 ps against the library's 320 ps. The driver of every such pin takes the
# next faster flavor. The hold that this costs is given back by the hold
# swaps below, which never take a slew violation in return.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  if {[dict size $pins] == 0 && [sta::max_slew_violation_count] > 0} {
    utl::error FLW 964 "eco: no slew violator read, [sta::max_slew_violation_count] counted"
  }
  return [dict keys $pins]
}

proc faster_master {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      return [lindex [get_lib_cells -quiet */$name] 0]
    }
  }
  return ""
}

set slew_fixed {}
for {set round 0} {$round < 4} {incr round} {
  set pins [slew_violators]
  if {[llength $pins] == 0} {
    break
  }
  set drivers {}
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driver [get_cells -of_objects $pin]
    } else {
      set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    }
    if {[llength $driver] == 1} {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  set kept 0
  dict for {name inst} $drivers {
    set master [get_property $inst ref_name]
    set faster [faster_master $master]
    if {$faster eq ""} {
      continue
    }
    set count_before [sta::max_slew_violation_count]
    replace_cell $inst $faster
    if {[sta::max_slew_violation_count] >= $count_before} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    } else {
      lappend slew_fixed $name
      incr kept
    }
  }
  utl::info FLW 965 [format "eco: slew round %d, %d pins over the limit, %d drivers swapped, setup %.1f ps, hold %.1f ps" \
    $round [llength $pins] $kept [setup_slack] [hold_slack]]
  if {$kept == 0} {
    break
  }
  incr swapped $kept
}

# =============================================================================
# Slower flavors along the failing hold paths
# =============================================================================

proc slower_master {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      return [lindex [get_lib_cells -quiet */$name] 0]
    }
  }
  return ""
}

set slowed 0
for {set round 0} {$round < 16} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $hold_target]
  if {[llength $ends] == 0} {
    break
  }
  set paths {}
  foreach end $ends {
    set cells {}
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    lappend paths $cells
  }

  # One cell a path and round, the one with the most setup to give, and
  # never a register or a clock cell.
  set candidates {}
  foreach cells $paths {
    set best ""
    set best_setup $::env(ECO_SETUP_FLOOR)
    foreach inst $cells {
      if {[dict exists $candidates $inst]} {
        set best ""
        break
      }
      set master [get_property $inst ref_name]
      set slower [slower_master $master]
      if {$slower eq "" || [[[sta::sta_to_db_inst $inst] getMaster] isSequential]} {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      set clock_cell 0
      foreach iterm [$db_inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock_cell 1
        }
      }
      if {$clock_cell || [lsearch -exact $slew_fixed [get_full_name $inst]] >= 0} {
        continue
      }
      set setup [output_slack $inst slack_max]
      if {$setup > $best_setup} {
        set best $inst
        set best_setup $setup
        set best_master $slower
      }
    }
    if {$best ne ""} {
      dict set candidates $best $best_master
    }
  }
  if {[dict size $candidates] == 0} {
    break
  }
  set kept 0
  dict for {inst slower} $candidates {
    set master [get_property $inst ref_name]
    set setup_before [setup_slack]
    set slew_before [sta::max_slew_violation_count]
    replace_cell $inst $slower
    if {[output_slack $inst slack_max] < $::env(ECO_SETUP_TARGET) || [setup_slack] < min($setup_before, $::env(ECO_SETUP_TARGET))
        || [sta::max_slew_violation_count] > $slew_before} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    } else {
      incr kept
    }
  }
  if {$kept == 0} {
    break
  }
  incr slowed $kept
  utl::info FLW 963 [format "eco: hold round %d, %d failing endpoints, %d cells slowed, setup %.1f ps, hold %.1f ps" \
    $round [llength $ends] $kept [setup_slack] [hold_slack]]
}
set swapped [expr {$swapped + $slowed}]

utl::info FLW 962 [format "eco: after, %d cells swapped, setup %.1f ps, hold %.1f ps, %d pins over the slew limit" \
  $swapped [setup_slack] [hold_slack] [sta::max_slew_violation_count]]
if {$swapped > 0} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
