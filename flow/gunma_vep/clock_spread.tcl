# =============================================================================
# clock_spread.tcl
# Tree buffers moved apart where the tree builder stacks them
# =============================================================================

# The tree builder splits a clock's sink region alternately along x and y.
# The column slice clocks of distribute have their registers in a strip of
# the south band about 140 um long and 9 um tall, so that every split across
# the strip puts its two buffers about 1 um apart. In run P12 the upper
# levels of three gated clocks and a register leaf met in 8 x 6 um above
# input_fifo[5]: 16 BUFx24 with their double-spaced nets, at 78% cell
# density, where detailed routing kept its last 13 violations for hours.
#
# Sourced from post_cts.tcl before the tile tree and the register balance,
# which then time the moved buffers. Each tree buffer (clkbuf_*, delaybuf_*)
# is taken in name order. One that finds CLOCK_SPREAD_LIMIT (1) or more of
# the buffers already settled in a square of CLOCK_SPREAD_WINDOW (4.32) um
# around it moves to the nearest free spot within CLOCK_SPREAD_RADIUS (20)
# um: the square there must be fully on rows, hold fewer settled buffers
# than the limit and stay under CLOCK_SPREAD_DENSITY (0.60) of cell area
# with the buffer in it. On P12's tree after the clock tree stage this moved
# 170 of 450 buffers by 4.1 um on average (14.0 um at most) and took the
# 8 x 6 um window above input_fifo[5] from 78% to 70% of cell area; a limit
# of 3 in the same square moved 44 and left the window as it was.
# A buffer without such a spot stays where it is and is counted. The
# detailed placement that follows in post_cts.tcl legalizes the moves.

proc clock_spread {} {
  set block [ord::get_db_block]
  set limit   [expr {[info exists ::env(CLOCK_SPREAD_LIMIT)] ? $::env(CLOCK_SPREAD_LIMIT) : 1}]
  set window  [expr {[info exists ::env(CLOCK_SPREAD_WINDOW)] ? $::env(CLOCK_SPREAD_WINDOW) : 4.32}]
  set radius  [expr {[info exists ::env(CLOCK_SPREAD_RADIUS)] ? $::env(CLOCK_SPREAD_RADIUS) : 20.0}]
  set density [expr {[info exists ::env(CLOCK_SPREAD_DENSITY)] ? $::env(CLOCK_SPREAD_DENSITY) : 0.60}]
  if {$limit <= 0} {
    utl::info FLW 996 "clock_spread: off"
    return
  }

  # Grid of 0.54 um bins: row area and cell area in each
  set bin 0.54
  set core [$block getCoreArea]
  set core_x0 [ord::dbu_to_microns [$core xMin]]
  set core_y0 [ord::dbu_to_microns [$core yMin]]
  set columns [expr {int(ceil(([ord::dbu_to_microns [$core xMax]] - $core_x0) / $bin))}]
  set lines   [expr {int(ceil(([ord::dbu_to_microns [$core yMax]] - $core_y0) / $bin))}]
  array set rows {}
  array set cells {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    add_area rows [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $core_x0 $core_y0 $bin 1
  }
  set buffers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    add_area cells [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $core_x0 $core_y0 $bin 1
    if {[string match clkbuf_* [$inst getName]] || [string match delaybuf_* [$inst getName]]} {
      lappend buffers [$inst getName]
    }
  }
  set buffers [lsort $buffers]

  # Candidate offsets, nearest first, on the 0.054 x 0.27 um site grid
  set offsets {}
  for {set dx -$radius} {$dx <= $radius} {set dx [expr {$dx + 0.54}]} {
    for {set dy -$radius} {$dy <= $radius} {set dy [expr {$dy + 0.54}]} {
      set distance [expr {abs($dx) + abs($dy)}]
      if {$distance > 0 && $distance <= $radius} {
        lappend offsets [list $distance $dx $dy]
      }
    }
  }
  set offsets [lsort -real -index 0 $offsets]

  set settled {}
  set moved 0
  set stuck 0
  set total_move 0.0
  set worst_move 0.0
  set half [expr {$window / 2.0}]
  foreach name $buffers {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set width  [ord::dbu_to_microns [$box getDX]]
    set height [ord::dbu_to_microns [$box getDY]]
    set x [expr {[ord::dbu_to_microns [$box xMin]] + $width / 2.0}]
    set y [expr {[ord::dbu_to_microns [$box yMin]] + $height / 2.0}]
    if {[crowd $settled $x $y $half] < $limit} {
      lappend settled [list $x $y]
      continue
    }
    set found 0
    foreach offset $offsets {
      lassign $offset distance dx dy
      set cx [expr {$x + $dx}]
      set cy [expr {$y + $dy}]
      if {[crowd $settled $cx $cy $half] >= $limit} {
        continue
      }
      set fill [fill_of rows cells [expr {$cx - $half}] [expr {$cy - $half}] \
        [expr {$cx + $half}] [expr {$cy + $half}] $core_x0 $core_y0 $bin $columns $lines]
      if {$fill < 0} {
        continue
      }
      set cell_area [expr {$width * $height}]
      if {$fill + $cell_area / ($window * $window) > $density} {
        continue
      }
      set found 1
      break
    }
    if {!$found} {
      incr stuck
      lappend settled [list $x $y]
      continue
    }
    set x0 [expr {round(($cx - $width / 2.0) / 0.054) * 0.054}]
    set y0 [expr {round(($cy - $height / 2.0) / 0.27) * 0.27}]
    add_area cells [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $core_x0 $core_y0 $bin -1
    $inst setLocation [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0]
    add_area cells $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}] $core_x0 $core_y0 $bin 1
    lappend settled [list $cx $cy]
    incr moved
    set total_move [expr {$total_move + $distance}]
    set worst_move [expr {max($worst_move, $distance)}]
  }
  utl::info FLW 997 [format "clock_spread: %d tree buffers, %d moved (mean %.1f um, worst %.1f um), %d without a free spot" \
    [llength $buffers] $moved [expr {$moved ? $total_move / $moved : 0}] $worst_move $stuck]
}

# Number of settled buffers in the square of half side HALF around (X, Y)
proc crowd {settled x y half} {
  set count 0
  foreach point $settled {
    lassign $point px py
    if {abs($px - $x) < $half && abs($py - $y) < $half} {
      incr count
    }
  }
  return $count
}

# Adds SIGN times the area of a box to the bins of array NAME
proc add_area {name x0 y0 x1 y1 core_x0 core_y0 bin sign} {
  upvar 1 $name grid
  set first_column [expr {int(floor(($x0 - $core_x0) / $bin))}]
  set last_column  [expr {int(floor(($x1 - $core_x0 - 1e-6) / $bin))}]
  set first_line   [expr {int(floor(($y0 - $core_y0) / $bin))}]
  set last_line    [expr {int(floor(($y1 - $core_y0 - 1e-6) / $bin))}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set bx0 [expr {$core_x0 + $column * $bin}]
    set dx [expr {min($x1, $bx0 + $bin) - max($x0, $bx0)}]
    if {$dx <= 0} {
      continue
    }
    for {set line $first_line} {$line <= $last_line} {incr line} {
      set by0 [expr {$core_y0 + $line * $bin}]
      set dy [expr {min($y1, $by0 + $bin) - max($y0, $by0)}]
      if {$dy <= 0} {
        continue
      }
      set key $column,$line
      if {![info exists grid($key)]} {
        set grid($key) 0.0
      }
      set grid($key) [expr {$grid($key) + $sign * $dx * $dy}]
    }
  }
}

# Cell area over row area in a box, or -1 where the box is not fully on rows
proc fill_of {rows_name cells_name x0 y0 x1 y1 core_x0 core_y0 bin columns lines} {
  upvar 1 $rows_name rows
  upvar 1 $cells_name cells
  set first_column [expr {int(floor(($x0 - $core_x0) / $bin))}]
  set last_column  [expr {int(floor(($x1 - $core_x0 - 1e-6) / $bin))}]
  set first_line   [expr {int(floor(($y0 - $core_y0) / $bin))}]
  set last_line    [expr {int(floor(($y1 - $core_y0 - 1e-6) / $bin))}]
  if {$first_column < 0 || $first_line < 0 || $last_column >= $columns || $last_line >= $lines} {
    return -1
  }
  set row_area 0.0
  set cell_area 0.0
  set full [expr {0.95 * $bin * $bin}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set line $first_line} {$line <= $last_line} {incr line} {
      set key $column,$line
      if {![info exists rows($key)] || $rows($key) < $full} {
        return -1
      }
      set row_area [expr {$row_area + $rows($key)}]
      if {[info exists cells($key)]} {
        set cell_area [expr {$cell_area + $cells($key)}]
      }
    }
  }
  return [expr {$cell_area / $row_area}]
}

clock_spread
