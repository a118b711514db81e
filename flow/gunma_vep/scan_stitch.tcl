# =============================================================================
# scan_stitch.tcl
# Top's scan flops into the eight chains
# =============================================================================

# Chain c runs from scan_in[c] through the top's flops of strip c into the
# tile chain that the RTL ties to that port (tile row 0, column c / 2). The
# flops are split west to east into eight strips of equal count. Each strip
# is walked north along its western half and back south along its eastern
# half, so that the chain ends near the tile row.

set block [ord::get_db_block]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chain ends
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    utl::error FLW 931 "scan_stitch: no port scan_in\[$chain\]"
  }
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    utl::error FLW 932 "scan_stitch: scan_in\[$chain\] has [llength $loads] loads, one tile scan input expected"
  }
  set entry [lindex $loads 0]
  if {[[[$entry getInst] getMaster] getName] ne "vep_tile" || ![string match south_scan_in* [[$entry getMTerm] getName]]} {
    utl::error FLW 933 "scan_stitch: scan_in\[$chain\] drives [[$entry getInst] getName], not a tile scan input"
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

set first 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [lindex $chains $chain] net entry
  set last [expr {($chain + 1) * $flop_count / 8 - 1}]
  set strip [lrange $flops $first $last]
  set first [expr {$last + 1}]

  # North along the western half, south along the eastern half
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]

  # Connections along the chain
  foreach flop [concat $west $east] {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $net
    }
  }
  $entry disconnect
  $entry connect $net
  lappend lengths "scan_in\[$chain\] [llength $strip]"
}

utl::info FLW 934 "scan_stitch: $flop_count top flops on 8 chains ([join $lengths {, }])"
