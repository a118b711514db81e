# =============================================================================
# scan_stitch.tcl
# Top's scan flops into the eight chains
# =============================================================================

# Chain c runs from scan_in[c] through the top's flops of strip c and then
# through the tile chain that the RTL joins to that port (tile row 0, column
# c / 2), whose exit drives scan_out[c] as in the RTL. The port so reaches a
# top flop, not a tile pin: a tile's scan input carries the tile's hold
# delay cells behind its 85 ps input hold margin, 141 ps of setup in its
# view, and straight from scan_in[7] it missed setup by 2.1 ps at SS in run
# P10. The flops are split west to east into eight strips of equal count.
# Each strip is walked south along its eastern half and back north along its
# western half, so that the chain ends near the tile row. Each flop keeps its
# chain and place as properties, which scan_order.tcl reads once the clock
# tree is built.

set block [ord::get_db_block]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain ends: the port's tile input, and the tile exit that drives scan_out
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    utl::error FLW 931 "scan_stitch: no port scan_in\[$chain\]"
  }
  set net [$port getNet]
  set entries [$net getITerms]
  if {[llength $entries] != 1} {
    utl::error FLW 932 "scan_stitch: scan_in\[$chain\] has [llength $entries] cell pins, one tile scan input expected"
  }
  set entry [lindex $entries 0]
  if {[[[$entry getInst] getMaster] getName] ne "vep_tile" || ![string match south_scan_in* [[$entry getMTerm] getName]]} {
    utl::error FLW 933 "scan_stitch: scan_in\[$chain\] reaches [[$entry getInst] getName], not a tile scan input"
  }
  lappend chains [list $net $entry]
}

# Flops not yet on a chain, west to east
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    lappend flops [list {*}[center [$inst getBBox]] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]

set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set first 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [lindex $chains $chain] port_net entry
  set last [expr {($chain + 1) * $flop_count / 8 - 1}]
  set strip [lrange $flops $first $last]
  set first [expr {$last + 1}]

  # South along the eastern half, north along the western half
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]

  # The port feeds the first flop, and each flop's output the next one's
  # scan input
  $entry disconnect
  set net $port_net
  set order 0
  foreach flop [concat $east $west] {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    odb::dbIntProperty_create $inst scan_chain $chain
    odb::dbIntProperty_create $inst scan_order $order
    incr order
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $net
    }
  }

  # The last flop's output already serves its logic, so a buffer beside it
  # drives the tile chain's input.
  set final [lindex [lindex $west end] 2]
  set buffer [odb::dbInst_create $block $buffer_master "scan_tile_entry_$chain"]
  [$buffer findITerm A] connect $net
  set tile_net [odb::dbNet_create $block "scan_tile_entry_$chain"]
  [$buffer findITerm Y] connect $tile_net
  $entry connect $tile_net
  $buffer setLocation [[$final getBBox] xMin] [[$final getBBox] yMin]
  $buffer setPlacementStatus PLACED
  lappend lengths "scan_in\[$chain\] [llength $strip]"
}

global_connect
utl::info FLW 934 "scan_stitch: $flop_count top flops on 8 chains ([join $lengths {, }])"
