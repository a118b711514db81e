# =============================================================================
# pre_detail_route.tcl
# Tile links drawn as straight routed wires
# =============================================================================

# Left to the detailed router, the links whose track lies on a gcell edge
# were moved off it (runs P7 to P10: 12 of 6,612 links, on gcells 5 modulo
# 7). Drawn as fixed wires before global routing (run P11), they got no
# guides and detailed routing ran for over four hours. Each link is now
# drawn here, after global routing, as an ordinary routed wire on its pins'
# track, which the router keeps as it keeps any routed net and may still
# rip up where it finds a violation. A link without a guide gets one over
# its pins. The placed ECO runs this hook again before its own routing.
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster vep_tile]
if {$tile_master eq "NULL"} {
  utl::error FLW 943 "pre_detail_route: no vep_tile master"
}
set encoder [odb::dbWireEncoder]
set drawn 0
set guided 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
    continue
  }
  lassign $iterms first second
  if {[[$first getInst] getMaster] ne $tile_master || [[$second getInst] getMaster] ne $tile_master
      || [$first getInst] eq [$second getInst]} {
    continue
  }

  set layer [[lindex [[lindex [[$first getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set from [$first getBBox]
  set to [$second getBBox]
  if {[$layer getDirection] eq "VERTICAL"} {
    set track [$from xCenter]
    set ends [list $track [$from yCenter] $track [$to yCenter]]
    set aligned [expr {[$to xCenter] == $track}]
  } else {
    set track [$from yCenter]
    set ends [list [$from xCenter] $track [$to xCenter] $track]
    set aligned [expr {[$to yCenter] == $track}]
  }
  if {!$aligned} {
    utl::error FLW 941 "pre_detail_route: [$net getName] joins pins on different tracks"
  }

  if {[llength [$net getGuides]] == 0} {
    set box [odb::Rect]
    $box init [tcl::mathfunc::min [$from xMin] [$to xMin]] [tcl::mathfunc::min [$from yMin] [$to yMin]] \
      [tcl::mathfunc::max [$from xMax] [$to xMax]] [tcl::mathfunc::max [$from yMax] [$to yMax]]
    odb::dbGuide_create $net $layer $layer $box 0
    incr guided
  }

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint [lindex $ends 0] [lindex $ends 1]
  $encoder addITerm $first
  $encoder addPoint [lindex $ends 2] [lindex $ends 3]
  $encoder addITerm $second
  $encoder end
  incr drawn
}
if {$drawn == 0} {
  utl::error FLW 942 "pre_detail_route: no tile-to-tile links found"
}
utl::info FLW 944 "pre_detail_route: $drawn tile links drawn as routed wires, $guided given guides"
