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

# The SDC is read once the parasitics are in, as sign-off reads it: its port
# budgets take their reference register when it is read. Read before them,
# on P17's routed database, the reference was a register 151 ps after the
# mean arrival at SS, and this stage read setup at -115.2 ps where sign-off
# read -17.6 ps; its hold repair then placed 36 cells for 1,649 endpoints,
# held back by that setup.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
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
  insert_buffer -buffer_cell $buffer -load_pins $far -location [list $x $y] -buffer_name $name -net_name ${name}_net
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
# sink is split by position against its driver: the sinks more than
# ECO_CLOCK_REACH um from the driver along the leaf's long side get, for each
# side, a copy of the driver up to that distance towards their centre, fed
# from the driver's own input net, so that they keep the leaf's number of
# buffers. P17's first round cut leaves at the median of their loads with a
# buffer after the driver: a leaf whose driver stood in the middle of its
# registers kept a cluster 40 um away (200 ps of clock slew at TT after
# routing), and the far halves arrived a buffer later (a port register
# 104 ps after the mean at SS).
# Pin properties read in the SDC's unit, ps.
set leaves {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW)} {
    dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
  }
}


# Nets whose loads moved to another net without a new or changed cell on
# them; their wires are taken off with the touched nets' below.
set ::eco_split_nets {}

# Clock leaf trim. The clock tree stage delays early leaves with balance
# buffers (BUFx2) toward the mean arrival on placement estimates, and
# routing then made the long west-edge leaves of stream_out late: on P17's
# routed database 10 port registers lay more than 50 ps after the mean at
# SS, and after the first round's leaf splits, which load the balance
# buffers, 103 did. Each leaf whose latest port register (a name that
# ECO_TRIM_REGISTERS matches) lies more than ECO_TRIM_LATE ps after the mean
# at SS loses the balance buffer in front of its driver, unless its earliest
# would then lie more than ECO_TRIM_EARLY ps before the mean. Other leaves
# keep their balance: an earlier collect leaf would lose hold on the tile
# outputs. Arrivals are read on the SPEF.
proc clock_arrival_ps {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set found {}
  dict for {clock corners} $times {
    if {[dict exists $corners slow]} {
      set found [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return $found
}

set trimmed 0
if {$::env(ECO_CLOCK_EDITS) && $::env(ECO_TRIM_LATE) > 0} {
  lassign [::clock_arrival::measure core_clk] clock_name arrivals means
  set mean [expr {[dict get $means slow] * 1e12}]
  set offsets {}
  dict for {pin corners} $arrivals {
    if {![dict exists $corners slow]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {![regexp $::env(ECO_TRIM_REGISTERS) [[$iterm getInst] getName]]} {
      continue
    }
    dict lappend offsets [[$iterm getNet] getName] [expr {[dict get $corners slow] * 1e12 - $mean}]
  }
  dict for {name leaf} $offsets {
    set late [tcl::mathfunc::max {*}$leaf]
    set early [tcl::mathfunc::min {*}$leaf]
    if {$late <= $::env(ECO_TRIM_LATE)} {
      continue
    }
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set driver_input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend driver_input $iterm
      }
    }
    if {[llength $driver_input] != 1} {
      continue
    }
    set driver_input [lindex $driver_input 0]
    set balance_net [$driver_input getNet]
    set balance ""
    set loads 0
    foreach iterm [$balance_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set balance [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$balance eq "" || $loads != 1 || ![string match register_clock_balance_* [$balance getName]]} {
      continue
    }
    set balance_input ""
    foreach iterm [$balance getITerms] {
      if {[$iterm isInputSignal]} {
        set balance_input $iterm
      }
    }
    set before_balance [clock_arrival_ps [sta::get_pin_error pin [$balance_input getName]]]
    set after_balance [clock_arrival_ps [sta::get_pin_error pin [$driver_input getName]]]
    if {$before_balance eq "" || $after_balance eq ""} {
      continue
    }
    set delay [expr {$after_balance - $before_balance}]
    if {$early - $delay < -$::env(ECO_TRIM_EARLY)} {
      continue
    }
    set upstream [$balance_input getNet]
    $driver_input disconnect
    $driver_input connect $upstream
    utl::info FLW 1018 [format "eco_place_route: clock leaf %s, %.1f to %.1f ps from the mean, loses %s (%.1f ps)" \
      $name $early $late [$balance getName] $delay]
    odb::dbInst_destroy $balance
    odb::dbNet_destroy $balance_net
    lappend ::eco_split_nets $upstream
    incr trimmed
  }
}
utl::info FLW 1019 "eco_place_route: $trimmed clock leaves trimmed"

# Returns the number of driver copies made for the leaf net db_net.
proc split_clock_leaf {db_net name} {
  set block [ord::get_db_block]
  set driver ""
  set sinks {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    return 0
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  # Only a buffer or an inverter is copied: a clock gate's copy would be a
  # second gate for one enable.
  if {![regexp {^(BUF|INV)} [$master getName]] || [llength $inputs] != 1} {
    utl::info FLW 1017 "eco_place_route: clock leaf [$db_net getName] driven by [$master getName], not split"
    return 0
  }
  set input [lindex $inputs 0]
  set input_net [$input getNet]

  # Long side of the leaf, driver included
  lassign [pin_centre $driver] driver_x driver_y
  set xs [list $driver_x]
  set ys [list $driver_y]
  set placed {}
  foreach sink $sinks {
    lassign [pin_centre $sink] x y
    lappend xs $x
    lappend ys $y
    lappend placed [list $sink $x $y]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set origin [expr {$axis == 1 ? $driver_x : $driver_y}]
  set reach [ord::microns_to_dbu $::env(ECO_CLOCK_REACH)]

  set groups [dict create low {} high {}]
  foreach item $placed {
    set at [lindex $item $axis]
    if {$at < $origin - $reach} {
      dict lappend groups low $item
    } elseif {$at > $origin + $reach} {
      dict lappend groups high $item
    }
  }

  set copies 0
  dict for {side group} $groups {
    if {[llength $group] == 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach item $group {
      lassign $item sink x y
      incr sum_x $x
      incr sum_y $y
    }
    # Towards the group's centre by at most ECO_CLOCK_REACH, so that the
    # driver's input net, whose driver may be a small balance buffer, stays
    # short. A copy at the centre of a group 70 um away, fed by a BUFx2, read
    # 126 ps of slew at its sinks on placement estimates.
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    set distance [expr {hypot($centre_x - $driver_x, $centre_y - $driver_y)}]
    set step [expr {$distance > $reach ? double($reach) / $distance : 1.0}]
    set x [expr {round($driver_x + $step * ($centre_x - $driver_x)) - [$master getWidth] / 2}]
    set y [expr {round($driver_y + $step * ($centre_y - $driver_y)) - [$master getHeight] / 2}]
    set copy [odb::dbInst_create $block $master ${name}_$side]
    set net [odb::dbNet_create $block ${name}_${side}_net]
    $net setSigType CLOCK
    [$copy findITerm [[$input getMTerm] getName]] connect $input_net
    [$copy findITerm [[$driver getMTerm] getName]] connect $net
    foreach item $group {
      set sink [lindex $item 0]
      $sink disconnect
      $sink connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
  if {$copies > 0} {
    lappend ::eco_split_nets $db_net
    # A balance buffer that now feeds the copies too is made stronger, so
    # that the leaf keeps its arrival. P17's first round with the copies on
    # BUFx2 balance buffers put 103 port registers more than 50 ps after the
    # mean at SS, against 10 before.
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set upstream [$iterm getInst]
        if {[[$upstream getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
          $upstream swapMaster [[ord::get_db] findMaster $::env(ECO_BALANCE_BUFFER)]
        }
      }
    }
  }
  return $copies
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
set copies 0
foreach name [dict keys $leaves] {
  set made [split_clock_leaf [sta::sta_to_db_net [get_nets $name]] eco_clock_split_$split]
  if {$made > 0} {
    incr split
    incr copies $made
  }
}
utl::info FLW 981 "eco_place_route: $split clock leaves split with $copies driver copies"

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
      -buffer_name eco_tile_input_$shared -net_name eco_tile_input_net_$shared
    incr shared
  }
}
utl::info FLW 982 "eco_place_route: $shared tile pins given their own buffer"
report_state "after the inserted buffers"

# =============================================================================
# Wide select nets
# =============================================================================

source [file join [file dirname [info script]] select_trees.tcl]
build_select_trees $::env(ECO_SETUP_TARGET) eco_select_tree_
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

# No buffer is removed: with the incremental global route open, removing a
# buffer merges its two nets' routes at the buffer's pins, and the routes
# that detailed routing left have no segment there. Runs P15 (second round)
# and P17 stopped with GRT-0703 at the first such move.
repair_timing -setup -setup_margin $::env(ECO_SETUP_TARGET) -skip_gate_cloning -skip_buffer_removal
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

# New cells keep ECO_NEW_CELL_PADDING sites free on each side. On run P15
# the first round put 1,888 hold cells into the densest routing of the top,
# and its routing kept 675 violations there, most of them at M1 and M2 pins
# beside the supply rails.
set padding $::env(ECO_NEW_CELL_PADDING)
set padded {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    dpl::set_padding_inst $inst $padding $padding
    lappend padded $inst
  }
}
detailed_placement
foreach inst $padded {
  dpl::set_padding_inst $inst 0 0
}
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
foreach net $::eco_split_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 983 "eco_place_route: [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
source $::env(PRE_DETAIL_ROUTE_TCL)

# The router can stop at its pin access step on a pin of a cell that the
# ECO did not change (run P15: DRT-1231 on a flop's scan enable pin). The
# wires of that cell's nets are then taken off, their guides kept, and the
# routing starts again; a pin that fails twice also frees the nets of every
# cell within 2 um of it.
proc eco_detailed_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) \
    -verbose 1
}
set route_log $::env(RESULTS_DIR)/7_eco_route_attempt.log
set failed_pins {}
for {set attempt 1} {1} {incr attempt} {
  set failed [catch {tee -file $route_log eco_detailed_route} message]
  if {!$failed} {
    break
  }
  set text [read [open $route_log]]
  if {$attempt >= 6 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    utl::error FLW 1011 "eco_place_route: detailed routing failed on attempt $attempt: $message"
  }
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 1012 "eco_place_route: no cell for pin $pin"
  }
  set cells [list $inst]
  if {$pin in $failed_pins} {
    set box [$inst getBBox]
    set reach [ord::microns_to_dbu 2.0]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] > [$box xMin] - $reach && [$other_box xMin] < [$box xMax] + $reach &&
          [$other_box yMax] > [$box yMin] - $reach && [$other_box yMin] < [$box yMax] + $reach} {
        lappend cells $other
      }
    }
  }
  lappend failed_pins $pin
  set freed 0
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr freed
      }
    }
  }
  utl::info FLW 1013 "eco_place_route: attempt $attempt stopped at $pin without an access point, wires of $freed nets of [llength $cells] cells taken off"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

if {![design_is_routed]} {
  utl::error FLW 984 "eco_place_route: nets left unrouted"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
