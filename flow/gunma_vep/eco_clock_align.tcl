# =============================================================================
# eco_clock_align.tcl
# Tile and register trees aligned again on the routed parasitics
# =============================================================================

# Run through ORFS's run target on the filled database, ahead of the swaps of
# eco_vt_swap.tcl. The clock tree stage aligns the tile pins and the register
# tree on placement estimates, and routing moved the two trees apart by up to
# 80 ps (run P6). Flavor swaps on the cells that all tiles or all registers
# share move one tree as a whole without a change of footprint, so the trees
# are set again on the extracted SPEF with no routing.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb

source $::env(LAYER_PARASITICS_FILE)
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
# The SDC after the parasitics, as sign-off reads it (eco_place_route.tcl)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)

set block [ord::get_db_block]

# =============================================================================
# Arrivals
# =============================================================================

# Tile insertion delay from the slow view, as in the clock tree stage
set view [lsearch -inline $::env(SLOW_LIB_FILES) *vep_tile_slow.lib]
set text [read [open $view]]
if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> early] ||
    ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> late]} {
  utl::error FLW 970 "eco_clock_align: no clock tree paths in $view"
}
set insertion [expr {($early + $late) / 2.0}]

# Slow-corner arrival at each tile's clock pin, by tile instance name
proc tile_arrivals {} {
  sta::worst_slack_cmd max
  set values {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == vep_tile" *] -filter "name == clk"] {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      dict set values [[sta::sta_to_db_inst [$pin instance]] getName] [expr {[dict get $corners slow] * 1e12}]
    }
  }
  if {[dict size $values] != 16} {
    utl::error FLW 971 "eco_clock_align: [dict size $values] tile clock arrivals found, 16 expected"
  }
  return $values
}

proc tile_pins {} {
  return [dict values [tile_arrivals]]
}

proc clock_gap {} {
  set tiles [tile_pins]
  set mean [expr {[tcl::mathop::+ {*}$tiles] / 16.0}]
  set registers [expr {[dict get [lindex [::clock_arrival::measure core_clk] 2] slow] * 1e12}]
  return [list [expr {$registers - $::insertion - $mean}] $mean $registers \
            [expr {[tcl::mathfunc::max {*}$tiles] - [tcl::mathfunc::min {*}$tiles]}]]
}

# =============================================================================
# Shared cells of each tree
# =============================================================================

# From the clock port the shared repeaters are passed over to the first net
# with several loads. Each branch from there is followed while its net has
# one load. The branch that reaches tile_clock_root is the tile trunk, the
# others lead to the register tree's roots.
proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

proc net_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads [$pin getInst]
    }
  }
  return $loads
}

set split [[$block findBTerm clk] getNet]
while {[llength [net_loads $split]] == 1} {
  set split [output_net [lindex [net_loads $split] 0]]
  if {$split eq "NULL"} {
    utl::error FLW 976 "eco_clock_align: the clock port's net does not branch"
  }
}
set tile_cells {}
set register_cells {}
foreach inst [net_loads $split] {
  set chain {}
  while {1} {
    lappend chain $inst
    if {[$inst getName] eq "tile_clock_root"} {
      break
    }
    set output [output_net $inst]
    if {$output eq "NULL" || [llength [net_loads $output]] != 1} {
      break
    }
    set inst [lindex [net_loads $output] 0]
  }
  if {[[lindex $chain end] getName] eq "tile_clock_root"} {
    lappend tile_cells {*}$chain
  } else {
    lappend register_cells {*}$chain
  }
}
if {[llength $tile_cells] == 0 || [llength $register_cells] == 0} {
  utl::error FLW 972 "eco_clock_align: tile trunk ([llength $tile_cells] cells) or register trunk ([llength $register_cells] cells) not found"
}
utl::info FLW 977 "eco_clock_align: tile trunk [llength $tile_cells] cells, register trunk [llength $register_cells] cells"

proc flavor {master to} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */${stem}$to] 0]
}

# =============================================================================
# Spread of the tile pins
# =============================================================================

# The trim of the clock tree stage evens out the tile pins on placement
# estimates, and routing spread them from 17 to 51 ps (run P7). The cells
# that serve one tile alone, from its quadrant buffer's net to its pin, are
# swapped to a slower flavor on the earliest tile or a faster one on the
# latest, one swap a round, while the spread falls and the worse of the worst
# setup and hold slack drops by no more than 1 ps.
proc tile_branch {tile} {
  set net [[[[ord::get_db_block] findInst $tile] findITerm clk] getNet]
  set cells {}
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || [llength [net_loads $net]] != 1} {
      break
    }
    lappend cells $driver
    set input ""
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        set input [$pin getNet]
      }
    }
    if {$input eq ""} {
      break
    }
    set net $input
  }
  return $cells
}

proc score {} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold  [expr {[sta::worst_slack_cmd min] * 1e12}]
  set total [expr {([sta::total_negative_slack_cmd max] + [sta::total_negative_slack_cmd min]) * 1e12}]
  return [list [expr {min($setup, $hold) + 1e-4 * $total}] $setup $hold]
}

proc spread {arrivals} {
  return [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
}

set arrivals [tile_arrivals]
set start_score [lindex [score] 0]
utl::info FLW 978 [format "eco_clock_align: tile pins spread over %.1f ps" [spread $arrivals]]
set spread_swaps 0
for {set round 0} {$round < 12 && [spread $arrivals] > 18} {incr round} {
  set earliest ""
  set latest ""
  dict for {tile arrival} $arrivals {
    if {$earliest eq "" || $arrival < [dict get $arrivals $earliest]} {
      set earliest $tile
    }
    if {$latest eq "" || $arrival > [dict get $arrivals $latest]} {
      set latest $tile
    }
  }
  set best ""
  set best_spread [spread $arrivals]
  foreach {tile direction} [list $earliest slower $latest faster] {
    foreach db_inst [tile_branch $tile] {
      set name [$db_inst getName]
      set master [[$db_inst getMaster] getName]
      if {$direction eq "slower"} {
        set target [expr {[string match *_SL $master] ? "L" : "R"}]
      } else {
        set target [expr {[string match *_R $master] ? "L" : "SL"}]
      }
      if {[string match *_$target $master]} {
        continue
      }
      set new [flavor $master $target]
      if {$new eq ""} {
        continue
      }
      set inst [get_cells -filter "full_name == $name" *]
      replace_cell $inst $new
      set trial_spread [spread [tile_arrivals]]
      set trial_score [lindex [score] 0]
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      if {$trial_spread < $best_spread - 0.5 && $trial_score >= $start_score - 1} {
        set best $name
        set best_master [get_name $new]
        set best_spread $trial_spread
      }
    }
  }
  if {$best eq ""} {
    break
  }
  replace_cell [get_cells -filter "full_name == $best" *] [lindex [get_lib_cells */$best_master] 0]
  incr spread_swaps
  set arrivals [tile_arrivals]
  utl::info FLW 979 [format "eco_clock_align: spread round %d, %s to %s, tile pins spread over %.1f ps" \
    $round $best $best_master [spread $arrivals]]
}

# =============================================================================
# Alignment
# =============================================================================

# Moving the register tree against the tile pins trades the setup of paths
# into the tiles against the hold of paths out of them. Each round keeps the
# one swap that most raises the worse of the two worst slacks, with the total
# negative slack as the tie-break, while the gap stays inside
# ECO_ALIGN_LIMIT ps, which keeps the skew through the hierarchy under the
# specification's 100 ps.
lassign [clock_gap] gap tiles registers spread
lassign [score] best_score setup hold
utl::info FLW 973 [format "eco_clock_align: before, tile pins %.1f ps (spread %.1f), registers %.1f ps, insertion %.1f ps, gap %+.1f ps, setup %.1f ps, hold %.1f ps" \
  $tiles $spread $registers $insertion $gap $setup $hold]
set swaps 0
for {set round 0} {$round < 10} {incr round} {
  set best ""
  foreach db_inst [concat $register_cells $tile_cells] {
    set name [$db_inst getName]
    set master [[$db_inst getMaster] getName]
    foreach target {SL L R} {
      if {[string match *_$target $master]} {
        continue
      }
      set new [flavor $master $target]
      if {$new eq ""} {
        continue
      }
      set inst [get_cells -filter "full_name == $name" *]
      replace_cell $inst $new
      set trial_gap [lindex [clock_gap] 0]
      set trial [lindex [score] 0]
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
      if {abs($trial_gap) <= $::env(ECO_ALIGN_LIMIT) && $trial > $best_score + 0.5} {
        set best $name
        set best_master [get_name $new]
        set best_score $trial
      }
    }
  }
  if {$best eq ""} {
    break
  }
  replace_cell [get_cells -filter "full_name == $best" *] [lindex [get_lib_cells */$best_master] 0]
  incr swaps
  lassign [clock_gap] gap tiles registers spread
  lassign [score] best_score setup hold
  utl::info FLW 974 [format "eco_clock_align: round %d, %s to %s, gap %+.1f ps, setup %.1f ps, hold %.1f ps" \
    $round $best $best_master $gap $setup $hold]
}
utl::info FLW 975 [format "eco_clock_align: after, %d swaps, tile pins %.1f ps (spread %.1f), registers %.1f ps, gap %+.1f ps, setup %.1f ps, hold %.1f ps" \
  $swaps $tiles $spread $registers $gap $setup $hold]
if {$swaps + $spread_swaps > 0} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
