# =============================================================================
# check_floorplan_bad.tcl
# Placed top with four floorplan faults, for check_floorplan.py
# =============================================================================

# Reads PLACED_ODB and writes BAD_ODB with one fault of each kind that
# check_floorplan.py must report: a channel wider than 8 um, an SRAM whose
# pins face the die edge, a cell in the keep-out and a flop off its chain.

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# Channel of 9.072 um west of the second tile of the south row
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vep_tile"} {
    lappend tiles [list {*}[$inst getLocation] $inst]
  }
}
lassign [lindex [lsort -integer -index 1 [lsort -integer -index 0 $tiles]] 1] x y tile
$tile setPlacementStatus PLACED
$tile setLocation [expr {$x + [$block micronsToDbu 2.16]}] $y

# Output SRAM of the west column turned back to R0, pins toward the die edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match *output* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# A flop moved into the keep-out, 20 um from the die's north-east corner, and
# taken off its chain
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$die xMax] - [$block micronsToDbu 20]}] [expr {[$die yMax] - [$block micronsToDbu 20]}]
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(BAD_ODB)
