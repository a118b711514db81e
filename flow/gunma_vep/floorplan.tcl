# =============================================================================
# floorplan.tcl
# Keep-out and scan flops after the floorplan
# =============================================================================

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# North-east keep-out, free of cells and of routing below M8
lassign $::env(KEEPOUT_AREA) x0 y0 x1 y1
set keepout [list [$block micronsToDbu $x0] [$block micronsToDbu $y0] \
                  [$block micronsToDbu $x1] [$block micronsToDbu $y1]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# Scan flops
source [file join [file dirname [info script]] .. common scan_swap.tcl]
