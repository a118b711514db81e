# =============================================================================
# post_cts.tcl
# Tile clock tree, trimmed and aligned, then repair
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# Tree buffers that the tree builder stacked are moved apart first
source [file join [file dirname [info script]] clock_spread.tcl]

# =============================================================================
# Tile clock tree
# =============================================================================

# The channel crossings are the only rows inside the array. Each tile's
# leaf buffer stands in the crossing at its south-west corner, a few um from
# its clock pin. A root drives one buffer for each quadrant of four tiles,
# and each of those drives its quadrant's four leaves. TILE_CLOCK_ROOT names
# the root's crossing (row, column) and TILE_CLOCK_QUADRANTS those of the
# quadrant buffers, south-west quadrant first. The root at crossing (1, 1),
# nearest the clock port in the south-west corner, with the quadrant buffers
# at the four middle crossings, gives a longest path of 690 um from the port
# against 903 um for a root in the middle of the array with each quadrant
# buffer in its own quadrant's middle (run P6). The trim below evens out the
# shorter paths.
set tile_master [$db findMaster vep_tile]
set tile_width  [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
lassign $::env(TILE_ORIGIN) origin_x origin_y
set pitch_x [expr {$tile_width + $::env(TILE_CHANNEL_X)}]
set pitch_y [expr {$tile_height + $::env(TILE_CHANNEL_Y)}]

# Hooks run inside a procedure, so the crossing grid is kept global.
set ::crossing_grid [list [expr {$origin_x - $::env(TILE_CHANNEL_X) / 2.0}] \
                          [expr {$origin_y - $::env(TILE_CHANNEL_Y) / 2.0}] $pitch_x $pitch_y]

proc crossing {row column} {
  lassign $::crossing_grid x y step_x step_y
  return [list [expr {$x + $column * $step_x}] [expr {$y + $row * $step_y}]]
}

proc clock_buffer {name master location input} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# The port's own driver is weak, so a buffer beside the port starts the trunk.
set port_net [[$block findBTerm clk] getNet]
set port_box [[$block findBTerm clk] getBBox]
set port_location [list [ord::dbu_to_microns [$port_box xMin]] 2.16]
set trunk [clock_buffer tile_clock_driver BUFx16f_ASAP7_75t_L $port_location $port_net]
set root  [clock_buffer tile_clock_root BUFx16f_ASAP7_75t_L [crossing {*}$::env(TILE_CLOCK_ROOT)] $trunk]

set tiles {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    set x [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set y [ord::dbu_to_microns [[$inst getBBox] yMin]]
    dict set tiles [expr {round(($y - $origin_y) / $pitch_y)}],[expr {round(($x - $origin_x) / $pitch_x)}] $inst
  }
}
if {[dict size $tiles] != 16} {
  utl::error FLW 933 "post_cts: [dict size $tiles] tiles found, 16 expected"
}
set quadrant_crossings $::env(TILE_CLOCK_QUADRANTS)
foreach quadrant_row {0 1} {
  foreach quadrant_column {0 1} {
    set name tile_clock_quadrant_${quadrant_row}_${quadrant_column}
    set quadrant_crossing [lrange $quadrant_crossings 0 1]
    set quadrant_crossings [lrange $quadrant_crossings 2 end]
    set quadrant [clock_buffer $name BUFx12f_ASAP7_75t_L [crossing {*}$quadrant_crossing] $root]
    foreach row [list [expr {2 * $quadrant_row}] [expr {2 * $quadrant_row + 1}]] {
      foreach column [list [expr {2 * $quadrant_column}] [expr {2 * $quadrant_column + 1}]] {
        set leaf [clock_buffer tile_clock_leaf_${row}_${column} BUFx4f_ASAP7_75t_L [crossing $row $column] $quadrant]
        [[dict get $tiles $row,$column] findITerm clk] connect $leaf
      }
    }
  }
}
# The trunk and the quadrant branches run 200 um and more, so they get
# repeaters before the trim measures them.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 100
global_connect
detailed_placement
estimate_parasitics -placement

# =============================================================================
# Trim and alignment
# =============================================================================

# The sign-off SDC helper measures arrivals as the port budgets count them.
# The SDC itself is read once, in the repair below.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Slow-corner arrival at each leaf's tile pin, by leaf buffer name
proc tile_latencies {} {
  sta::worst_slack_cmd max
  set values {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == vep_tile" *] -filter "name == clk"] {
    set leaf [[[[sta::sta_to_db_inst [$pin instance]] findITerm clk] getNet] getFirstOutput]
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      dict set values [[$leaf getInst] getName] [expr {[dict get $corners slow] * 1e12}]
    }
  }
  if {[dict size $values] != 16} {
    utl::error FLW 934 "post_cts: [dict size $values] tile clock latencies found, 16 expected"
  }
  return $values
}

# A delay cell goes in front of a buffer, beside it
proc delay_before {inst_name cell tag} {
  set inst [[ord::get_db_block] findInst $inst_name]
  lassign [$inst getLocation] x y
  set input [[$inst findITerm A] getNet]
  set pin [get_pins -of_objects [get_cells -filter "full_name == $inst_name" *] -filter "name == A"]
  insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell $cell \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name tile_clock_delay_$tag -net_name tile_clock_delay_net_$tag
}

proc delay_cell {gap} {
  if {$gap > 70} {
    return HB4xp67_ASAP7_75t_L
  } elseif {$gap > 35} {
    return HB2xp67_ASAP7_75t_L
  }
  return BUFx2_ASAP7_75t_L
}

# Leaves first: every pin up to the latest. Each delay cell also loads its
# quadrant's net and moves the latest pin a little, so the trim stops at a
# spread of 18 ps, inside the 20 ps allowed.
for {set round 0} {$round < 6} {incr round} {
  set latencies [tile_latencies]
  set latest [tcl::mathfunc::max {*}[dict values $latencies]]
  set earliest [tcl::mathfunc::min {*}[dict values $latencies]]
  utl::info FLW 935 [format "post_cts: trim round %d, tile pins from %.1f to %.1f ps" $round $earliest $latest]
  if {$latest - $earliest <= 18} {
    break
  }
  dict for {leaf latency} $latencies {
    if {$latest - $latency > 10} {
      delay_before $leaf [delay_cell [expr {$latest - $latency}]] ${round}_$leaf
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# =============================================================================
# Register tree balance
# =============================================================================

source [file join [file dirname [info script]] .. common balance_registers.tcl]

# Then the whole tile tree against the register tree: the tile pins must
# lead the top's registers by the tile's insertion delay, the mean of its
# slow view's earliest and latest internal clock paths.
set view [lsearch -inline $::env(SLOW_LIB_FILES) *vep_tile_slow.lib]
set text [read [open $view]]
regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> early
regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> late
set insertion [expr {($early + $late) / 2.0}]

# The top's registers may lead the tile registers by CLOCK_ALIGN_OFFSET ps.
# That gives setup to the paths into the tiles and hold to the paths out of
# them, where hold repair has room on the top's side.
set offset [expr {[info exists ::env(CLOCK_ALIGN_OFFSET)] ? $::env(CLOCK_ALIGN_OFFSET) : 0}]

for {set round 0} {$round < 12} {incr round} {
  set latencies [dict values [tile_latencies]]
  set tiles [expr {[tcl::mathop::+ {*}$latencies] / 16.0}]
  set registers [expr {[dict get [lindex [::clock_arrival::measure core_clk] 2] slow] * 1e12}]
  set gap [expr {$registers - $insertion - $tiles + $offset}]
  utl::info FLW 936 [format "post_cts: align round %d, tile pins %.1f ps, registers %.1f ps, insertion %.1f ps, offset %.1f ps, gap %+.1f ps" \
    $round $tiles $registers $insertion $offset $gap]
  if {abs($gap) <= 10} {
    break
  }

  # A late register tree is answered ahead of the tile trunk, an early one
  # ahead of the register tree's root buffers.
  foreach iterm [$port_net getITerms] {
    set name [[$iterm getInst] getName]
    set tile_side [expr {$name eq "tile_clock_driver" || [string match tile_clock_delay_align* $name]}]
    if {$gap > 0 && $tile_side} {
      delay_before $name [delay_cell $gap] align_$round
    } elseif {$gap < 0 && !$tile_side} {
      set cell [delay_cell [expr {-$gap}]]
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      set pin [get_pins -of_objects [get_cells -filter "full_name == $name" *] -filter "direction == input"]
      insert_buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] -buffer_cell $cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name register_clock_delay_${round}_$name -net_name register_clock_delay_net_${round}_$name
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

set latencies [dict values [tile_latencies]]
utl::info FLW 937 [format "post_cts: tile pins from %.1f to %.1f ps at SS" \
  [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]

source [file join [file dirname [info script]] scan_order.tcl]
source [file join [file dirname [info script]] .. common post_cts.tcl]
