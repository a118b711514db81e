# =============================================================================
# eco_place_route.tcl
# Routed top repaired with placed cells and incremental routing
# =============================================================================

# Run through ORFS's run target on the filled database, after the clock
# alignment and ahead of the flavor swaps. Misses that a swap cannot close
# get new or resized cells: long clock leaves are split, every net that one
# top cell drives into several tiles gets a buffer at each tile pin, and
# slew, setup and hold are repaired on the routed parasitics. Only the new
# and resized cells are legalized, and only their nets are routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

# Placement estimates first, then the extracted SPEF over every net it
# holds. Nets that the edits below change are estimated again from
# placement. With the SPEF alone such nets carried no wire, and run P8's
# first pass left buffers at the far ends of 300 um configuration nets with
# 1,000 ps input slew.
estimate_parasitics -placement
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}
source $::env(PORT_BUDGETS_TCL)
align_port_budgets core_clk slow fast $::env(RESULTS_DIR)/eco_port_budgets.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]

proc setup_slack {} {
  return [expr {[sta::worst_slack_cmd max] * 1e12}]
}

proc hold_slack {} {
  return [expr {[sta::worst_slack_cmd min] * 1e12}]
}

proc report_state {label} {
  utl::info FLW 980 [format "eco_place_route: %s, setup %.1f ps, hold %.1f ps, %d pins over the slew limit, %d over the capacitance limit" \
    $label [setup_slack] [hold_slack] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

report_state "before"

# Placement before the edits, to find what moved
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The loads of a net on the far side of the median of its loads along the
# net's long side, seen from the driver, and their centre in um; empty if
# the net has no driver or fewer than four loads.
proc far_half {net} {
  set block [ord::get_db_block]
  set driver ""
  set sinks {}
  foreach pin [get_pins -of_objects $net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks [list $pin {*}[pin_centre $iterm]]
    }
  }
  if {$driver eq "" || [llength $sinks] < 4} {
    return {}
  }
  set box [[sta::sta_to_db_net $net] getTermBBox]
  set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set middle [lindex $sinks [expr {[llength $sinks] / 2}] $axis]
  lassign [pin_centre $driver] driver_x driver_y
  set driver_side [expr {$axis == 1 ? $driver_x : $driver_y}]

  set far {}
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign $sink pin x y
    set at [lindex $sink $axis]
    if {($driver_side < $middle && $at >= $middle) || ($driver_side >= $middle && $at < $middle)} {
      lappend far $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
  if {[llength $far] == 0} {
    return {}
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list $far [expr {$sum_x / [llength $far] / double($dbu)}] [expr {$sum_y / [llength $far] / double($dbu)}]]
}

# Cut a net at the median of its loads and give the far half a buffer of its
# own at that half's centre, after the driver. Returns 1 if the net was cut.
proc split_net {net buffer name} {
  set half [far_half $net]
  if {$half eq ""} {
    return 0
  }
  lassign $half far x y
  insert_buffer -buffer_cell $buffer -load_pins $far -location [list $x $y] -buffer_name $name -net_name $name
  return 1
}

remove_fillers
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# =============================================================================
# Clock leaves
# =============================================================================

# The leaves along the west and south edges stretch over up to 150 um, and
# their far registers saw a clock slew of up to 93 ps at TT against 60 ps
# (run P7). Each leaf whose slow-corner slew passes ECO_CLOCK_SLEW at some
# sink is split, with a copy of its driver for the far half.
# Pin properties read in the SDC's unit, ps.
set leaves {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
    dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
  }
}

# The last round makes no clock edits (ECO_CLOCK_EDITS = 0), so that every
# clock net keeps its extracted parasitics while hold is repaired. Run P9
# gave the far half of a leaf a copy of the driver fed from the driver's own
# input net: timed without its new wires, that round left hold at -28.4 ps
# at SS and a port register 102 ps from the mean in sign-off.
if {!$::env(ECO_CLOCK_EDITS)} {
  set leaves {}
}
set split 0
foreach name [dict keys $leaves] {
  set net [get_nets $name]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    incr split [split_net $net [get_property [get_cells -of_objects $driver] ref_name] eco_clock_split_$split]
  }
}
utl::info FLW 981 "eco_place_route: $split clock leaves split"

# The estimator is left inconsistent by this point: repair_design stopped
# with EST-0104 on run P9, in rounds with and without edits. The parasitics
# are set up again as at the start, placement estimates under the SPEF.
estimate_parasitics -placement
foreach scene {slow fast} {
  read_spef -corner $scene $::env(RESULTS_DIR)/6_final.spef
}

# =============================================================================
# Nets into several tiles
# =============================================================================

# The configuration and control words leave one cell in the south band for
# the four south-row tiles. A pin at the far end of such a net saw a slew
# that the tile's timing view does not cover, and flat timing of the
# cluster read 485 ps from the tile pin to its register (run P7). Each
# tile pin gets its own buffer beside it.
set shared 0
foreach net [get_nets -hierarchical *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  set from_tile 0
  foreach pin [get_pins -of_objects $net] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] getName] ne "vep_tile"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set from_tile 1
    } else {
      lappend loads [list $pin $iterm]
    }
  }
  if {$from_tile || [llength $loads] < 2} {
    continue
  }
  foreach load $loads {
    lassign $load pin iterm
    lassign [pin_centre $iterm] x y
    set tile_box [[$iterm getInst] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    # Just outside the tile edge that holds the pin
    set gaps [list [expr {$y - [$tile_box yMin]}] [expr {[$tile_box yMax] - $y}] \
                   [expr {$x - [$tile_box xMin]}] [expr {[$tile_box xMax] - $x}]]
    set edge [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
    switch $edge {
      0 { set y [expr {[$tile_box yMin] - $dbu}] }
      1 { set y [expr {[$tile_box yMax] + $dbu}] }
      2 { set x [expr {[$tile_box xMin] - $dbu}] }
      3 { set x [expr {[$tile_box xMax] + $dbu}] }
    }
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    insert_buffer -buffer_cell $::env(ECO_TILE_BUFFER) -load_pins $pin -location [list $x $y] \
      -buffer_name eco_tile_input_$shared -net_name eco_tile_input_$shared
    incr shared
  }
}
utl::info FLW 982 "eco_place_route: $shared tile pins given their own buffer"
report_state "after the inserted buffers"

# =============================================================================
# Wide select nets
# =============================================================================

# m_axis_tready decides the selects at the D inputs of the 528 output and
# 528 skid registers, which stand in a column of about 390 um along the west
# edge. The placement repair strung the output select's buffers in a chain
# that ran 40 um north of the port and then 130 um back south, four buffers
# deep, and the path missed setup by 5.7 ps at SS (run P10). A net whose
# buffers reach 256 loads or more over 150 um or more, and which carries a
# path that misses the setup target, is rebuilt as a tree by position: a
# buffer beside each group of 24 loads taken in order along the longer side,
# one above each 4 of those, and one beside the driver. Loads that the
# driver reaches without a buffer, such as the gate that forms the skid
# select from the same port, stay on it. The scan enable, whose delay cells
# are set in the clock tree stage, is left alone, and so is a tree that is
# already built this way.
proc tree_of {net} {
  set buffers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && ![$inst isDoNotTouch]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
        lassign [tree_of $output] more_buffers more_loads
        lappend buffers $inst {*}$more_buffers
        lappend loads {*}$more_loads
        continue
      }
    }
    lappend loads $iterm
  }
  return [list $buffers $loads]
}

# The database escapes brackets in names, and a pattern must escape them
proc sta_pattern {name} {
  return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}

proc buffer_loads {name master location input loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return [$inst findITerm A]
}

proc centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [ord::dbu_to_microns [expr {round($sum_x / $count)}]] [ord::dbu_to_microns [expr {round($sum_y / $count)}]]]
}

set wide {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [tree_of $net] buffers loads
  if {[llength $loads] < 256 || [llength $buffers] == 0} {
    continue
  }
  set own 0
  set scan 0
  foreach buffer $buffers {
    if {[string match select_tree_* [$buffer getName]]} {
      set own 1
    }
  }
  foreach load $loads {
    if {[[$load getMTerm] getName] eq "SE"} {
      set scan 1
    }
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [lrange [$load getAvgXY] 1 2] x y
    lappend xs $x
    lappend ys $y
  }
  set width  [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set height [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$own || $scan || max($width, $height) < 150} {
    continue
  }
  set driver_pin [get_pins [sta_pattern "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
  set path [lindex [find_timing_paths -through $driver_pin -path_delay max -group_path_count 1] 0]
  if {$path eq "" || [get_property $path slack] >= $::env(ECO_SETUP_TARGET)} {
    continue
  }
  set direct {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $loads $iterm] >= 0} {
      lappend direct $iterm
    }
  }
  lappend wide [list $driver $buffers $loads $direct [expr {$height > $width}]]
}

set trees 0
set tree_buffers 0
foreach entry $wide {
  lassign $entry driver buffers loads direct upright
  set names {}
  set cells {}
  foreach buffer $buffers {
    lappend names [$buffer getName]
    lappend cells [get_cells [sta_pattern [$buffer getName]]]
  }
  # remove_buffers with no argument strips every buffer of the design
  if {[llength $cells] != [llength $buffers] || [llength $cells] == 0} {
    utl::error FLW 989 "eco_place_route: buffers of a wide net not found"
  }
  remove_buffers {*}$cells
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      utl::error FLW 989 "eco_place_route: buffer $name of a wide net was kept"
    }
  }
  set net [$driver getNet]

  lassign [lrange [$driver getAvgXY] 1 2] driver_x driver_y
  set order {}
  foreach load $loads {
    if {[lsearch -exact $direct $load] >= 0} {
      continue
    }
    lassign [lrange [$load getAvgXY] 1 2] x y
    lappend order [list [expr {$upright ? $y : $x}] $load]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $order] {
    lappend sorted [lindex $item 1]
  }

  set leaves {}
  for {set first 0} {$first < [llength $sorted]} {incr first 24} {
    set group [lrange $sorted $first [expr {$first + 23}]]
    lappend leaves [buffer_loads select_tree_$tree_buffers BUFx6f_ASAP7_75t_L [centre $group] $net $group]
    incr tree_buffers
  }
  set middles {}
  for {set first 0} {$first < [llength $leaves]} {incr first 4} {
    set group [lrange $leaves $first [expr {$first + 3}]]
    lappend middles [buffer_loads select_tree_$tree_buffers BUFx12f_ASAP7_75t_L [centre $group] $net $group]
    incr tree_buffers
  }
  buffer_loads select_tree_$tree_buffers BUFx16f_ASAP7_75t_L \
    [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] $net $middles
  incr tree_buffers
  incr trees
  utl::info FLW 988 "eco_place_route: [$net getName] rebuilt, [llength $names] buffers replaced for [llength $order] loads"
}
utl::info FLW 979 "eco_place_route: $trees wide select nets rebuilt with $tree_buffers buffers"
report_state "after the select trees"

# =============================================================================
# Slew, setup and hold
# =============================================================================

# New nets are timed on placement estimates until extraction, so the flavor
# swaps after extraction take up what remains.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 0
report_state "after repair_design"

# repair_design leaves the scan enable nets of run P7 as they are: 60 to 68
# pins over up to 190 um behind one BUFx24, up to 502 ps at the far pins.
# Every net that still has a pin over the slew limit is split as the clock
# leaves are.
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set long {}
foreach line [split $text "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
    # Brackets in a reported name are escaped for the pattern match.
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      utl::error FLW 987 "eco_place_route: slew violator $name not found"
    }
    if {[get_property $pin direction] eq "input"} {
      dict lappend long [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
}
if {[dict size $long] == 0 && [sta::max_slew_violation_count] > 0} {
  utl::error FLW 985 "eco_place_route: no slew violator read, [sta::max_slew_violation_count] counted"
}
# A net with too few loads to cut at their median gets a repeater halfway
# between its driver and each pin over the limit: on run P9, 2-load
# configuration nets of 90 to 150 um kept 337 to 382 ps at their far pin.
set cut 0
set repeated 0
dict for {name pins} $long {
  set net [get_nets $name]
  if {[split_net $net $::env(ECO_SPLIT_BUFFER) eco_slew_split_$cut]} {
    incr cut
    continue
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  lassign [pin_centre [sta::sta_to_db_pin $driver]] driver_x driver_y
  set dbu [$block getDbUnitsPerMicron]
  foreach pin $pins {
    lassign [pin_centre [sta::sta_to_db_pin $pin]] x y
    set location [list [expr {($driver_x + $x) / 2.0 / $dbu}] [expr {($driver_y + $y) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -load_pins $pin -location $location \
      -buffer_name eco_slew_repeater_$repeated -net_name eco_slew_repeater_net_$repeated
    incr repeated
  }
}
utl::info FLW 986 "eco_place_route: $cut long nets split, $repeated repeaters for pins on nets of few loads"
report_state "after the long nets"

repair_timing -setup -setup_margin $::env(ECO_SETUP_TARGET) -skip_gate_cloning
report_state "after setup repair"

# Hold delay cells, as in the clock tree stage. With buffers alone the
# repair of run P7 took 1,072 cells for 545 endpoints.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(ECO_SETUP_TARGET)
report_state "after hold repair"

# =============================================================================
# Legalization
# =============================================================================

# Cells that kept their master and place are locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
    continue
  }
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# =============================================================================
# Routing
# =============================================================================

# Every net of a new, resized or moved cell loses its wires and is routed
# again from new guides.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 983 "eco_place_route: [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log \
  -droute_end_iter 64 \
  -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
  utl::error FLW 984 "eco_place_route: nets left unrouted"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
