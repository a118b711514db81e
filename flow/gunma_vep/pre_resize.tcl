# =============================================================================
# pre_resize.tcl
# Buffer trees of the nets into several tiles
# =============================================================================

source [file join [file dirname [info script]] .. common pre_resize.tcl]

# The configuration word, the control word and the tile reset leave one cell
# in the south band for the four south-row tiles, whose pins stand about
# 107 um apart along the band's north edge. Left to repair_design, each
# became a chain of 2-load nets of 90 to 153 um whose far pins broke the slew
# limit (runs P8 and P9), and the placed ECO then had to add a buffer at
# every tile pin. Here each tile pin gets its buffer just outside the tile
# edge, and each pair of neighbouring pins a buffer between them, so that
# every net of the tree spans one tile pitch or less.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  lassign [lrange [$iterm getAvgXY] 1 2] x y
  set gaps [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] \
                 [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set y [expr {[$box yMin] - $dbu}] }
    1 { set y [expr {[$box yMax] + $dbu}] }
    2 { set x [expr {[$box xMin] - $dbu}] }
    3 { set x [expr {[$box xMax] + $dbu}] }
  }
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Nets driven in the top that reach two tiles or more
set shared_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set tile_loads {}
  set from_tile 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "vep_tile"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set from_tile 1
    } else {
      lappend tile_loads $iterm
    }
  }
  if {!$from_tile && [llength $tile_loads] >= 2} {
    lappend shared_nets [list [$net getName] $tile_loads]
  }
}

# Pin buffers, then a buffer between each pair of neighbouring pin buffers,
# west to east
proc buffer_loads {name master location input loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  # The net takes the buffer's name, as on runs P12 and P15: placement
  # orders by name, and run P16 with other names placed differently. The
  # name clash is removed on the routed database (net_names.tcl).
  set output [odb::dbNet_create $block $name]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

set pin_buffers 0
set pair_buffers 0
foreach entry $shared_nets {
  lassign $entry net_name tile_loads
  set net [$block findNet $net_name]
  set placed {}
  foreach iterm $tile_loads {
    set location [pin_location $iterm]
    set buffer [buffer_loads tile_input_$pin_buffers BUFx4f_ASAP7_75t_L $location $net [list $iterm]]
    lappend placed [concat $location [$buffer findITerm A]]
    incr pin_buffers
  }

  set placed [lsort -real -index 0 $placed]
  for {set index 0} {$index + 1 < [llength $placed]} {incr index 2} {
    lassign [lindex $placed $index] west_x west_y west_input
    lassign [lindex $placed [expr {$index + 1}]] east_x east_y east_input
    set location [list [expr {($west_x + $east_x) / 2.0}] [expr {($west_y + $east_y) / 2.0}]]
    buffer_loads tile_pair_$pair_buffers BUFx6f_ASAP7_75t_L $location $net [list $west_input $east_input]
    incr pair_buffers
  }
}
utl::info FLW 990 "pre_resize: [llength $shared_nets] nets into several tiles, $pin_buffers pin buffers, $pair_buffers pair buffers"

# Wide select nets, such as those of m_axis_tready, as trees by position
source [file join [file dirname [info script]] select_trees.tcl]
build_select_trees {} select_tree_
