# =============================================================================
# pre_global_route.tcl
# Global route capacity of the top
# =============================================================================

# The top uses under a tenth of its tracks, but the platform's derating of
# 25% on every layer left five gcells one track over capacity, below the
# south pins of the first tile row and over the tiles on M6 and M7. A
# derating of 10% keeps room for pin access and clears them.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10

# =============================================================================
# Tile links
# =============================================================================

# Every tile-to-tile link is drawn as one fixed wire on its pins' track
# before global routing. Left to the router, a link whose track lies on a
# gcell edge is moved off it where a detailed-route worker's edge meets it
# (run P10: 12 links on gcell columns and rows 5 mod 7).
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster vep_tile]
set encoder [odb::dbWireEncoder]
set drawn 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0 || [$net getWire] ne "NULL"} {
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
    utl::error FLW 941 "pre_global_route: [$net getName] joins pins on different tracks"
  }

  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer FIXED
  $encoder addPoint [lindex $ends 0] [lindex $ends 1]
  $encoder addITerm $first
  $encoder addPoint [lindex $ends 2] [lindex $ends 3]
  $encoder addITerm $second
  $encoder end
  $net setWireType FIXED
  incr drawn
}
utl::info FLW 942 "pre_global_route: $drawn tile links drawn as fixed wires"
