# =============================================================================
# macro_place.tcl
# Tile array, SRAM bands and channel blockages
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# =============================================================================
# Tile array
# =============================================================================

# Serpentine order: strip column 4j + x in even tile rows, 4j + 3 - x in odd
# ones. Instance names give either the tile row and column or the strip
# column. Every tile is R0, so partner pins face each other across the
# channels.
set tile_master [$db findMaster vep_tile]
set tile_width  [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
lassign $::env(TILE_ORIGIN) origin_x origin_y
set pitch_x [expr {$tile_width + $::env(TILE_CHANNEL_X)}]
set pitch_y [expr {$tile_height + $::env(TILE_CHANNEL_Y)}]

set tiles {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tile_master} {
    continue
  }
  set name [$inst getName]
  set numbers [regexp -all -inline {\d+} $name]
  if {[llength $numbers] == 2} {
    lassign $numbers row column
  } elseif {[llength $numbers] == 1} {
    set row [expr {$numbers / 4}]
    set column [expr {$row % 2 ? 3 - $numbers % 4 : $numbers % 4}]
  } else {
    utl::error FLW 921 "macro_place: no tile index in $name"
  }
  set x [expr {$origin_x + $column * $pitch_x}]
  set y [expr {$origin_y + $row * $pitch_y}]
  if {abs($x - [snap $x 0.432]) > 1e-6 || abs($y - [snap $y 2.16]) > 1e-6} {
    utl::error FLW 922 "macro_place: $name at ($x, $y) is off the 0.432 x 2.16 um grid"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  dict set tiles $row,$column $inst
}
if {[dict size $tiles] != 16} {
  utl::error FLW 923 "macro_place: [dict size $tiles] tiles found, 16 expected"
}
set array_right [expr {$origin_x + 3 * $pitch_x + $tile_width}]
set array_top   [expr {$origin_y + 3 * $pitch_y + $tile_height}]

# =============================================================================
# SRAM bands
# =============================================================================

set sram_master [$db findMaster fakeregfile_128x64]
set sram_width  [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
set inputs {}
set outputs {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} {
    continue
  }
  if {[string match $::env(TOP_INPUT_SRAMS) [$inst getName]]} {
    lappend inputs [$inst getName]
  } elseif {[string match $::env(TOP_OUTPUT_SRAMS) [$inst getName]]} {
    lappend outputs [$inst getName]
  } else {
    utl::error FLW 924 "macro_place: [$inst getName] is neither an input nor an output SRAM"
  }
}
set inputs [lsort -dictionary $inputs]
set outputs [lsort -dictionary $outputs]
if {[llength $inputs] != 12 || [llength $outputs] != 9} {
  utl::error FLW 925 "macro_place: [llength $inputs] input and [llength $outputs] output SRAMs, 12 and 9 expected"
}
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1

# Output SRAMs stand in a column on the west edge, spread over the height of
# the array, with their pins facing east. Origins on the 0.048 um grid put
# the pins on M4 tracks.
set step [expr {($array_top - $origin_y - $sram_height) / 8}]
for {set index 0} {$index < 9} {incr index} {
  set y [snap [expr {$origin_y + $index * $step}] 0.048]
  place_macro -macro_name [lindex $outputs $index] -location [list $core_x0 $y] -orientation MY
}

# Input SRAMs stand in six pairs along the south edge, under the array. The
# two of a pair face each other across the logic that serves them.
set pin_gap 12.96
set pair_width [expr {2 * $sram_width + $pin_gap}]
set spacing [expr {($array_right - $origin_x - 6 * $pair_width) / 6}]
set y 2.16
for {set pair 0} {$pair < 6} {incr pair} {
  set x [snap [expr {$origin_x + $spacing / 2 + $pair * ($pair_width + $spacing)}] 0.048]
  place_macro -macro_name [lindex $inputs [expr {2 * $pair}]] -location [list $x $y] -orientation MY
  set x [snap [expr {$x + $sram_width + $pin_gap}] 0.048]
  place_macro -macro_name [lindex $inputs [expr {2 * $pair + 1}]] -location [list $x $y] -orientation R0
}

# =============================================================================
# Channels
# =============================================================================

# Channels carry only the straight tile-to-tile wires on M4 and M5. They get
# no cells, and an M3 obstruction keeps the power grid's via stacks out of
# them. Their crossings stay open for the buffers of the tiles' clock pins.
set m3 [[$db getTech] findLayer M3]
for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    set box [[dict get $tiles $row,$column] getBBox]
    set channels {}
    if {$column < 3} {
      lappend channels [list [$box xMax] [$box yMin] [[[dict get $tiles $row,[expr {$column + 1}]] getBBox] xMin] [$box yMax]]
    }
    if {$row < 3} {
      lappend channels [list [$box xMin] [$box yMax] [$box xMax] [[[dict get $tiles [expr {$row + 1}],$column] getBBox] yMin]]
    }
    foreach channel $channels {
      odb::dbBlockage_create $block {*}$channel
      odb::dbObstruction_create $block $m3 {*}$channel
    }
  }
}

# A link is one wire from pin to pin, and a channel has no row for a buffer,
# so repair must leave every net that joins tiles alone. Without this, timing-
# driven placement tried to buffer a link and stopped (RSZ-2008).
set links 0
foreach net [$block getNets] {
  set tile_pins 0
  set other_pins [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] in [dict values $tiles]} {
      incr tile_pins
    } else {
      incr other_pins
    }
  }
  if {$tile_pins >= 2 && $other_pins == 0} {
    $net setDoNotTouch 1
    incr links
  }
}
utl::info FLW 926 "macro_place: $links tile-to-tile nets kept from repair"
