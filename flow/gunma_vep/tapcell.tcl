# =============================================================================
# tapcell.tcl
# Rows cut at hard blockages, then taps and end caps
# =============================================================================

set block [ord::get_db_block]

# A row that crosses a box, or touches it from above or below, is replaced by
# its parts on either side. Rows that only touched the box would put a rail
# on its edge, where the grid can reach it with no via.
proc cut_rows_at {block box} {
  foreach row [$block getRows] {
    set span [$row getBBox]
    if {[$span yMax] < [$box yMin] || [$span yMin] > [$box yMax] ||
        [$span xMax] <= [$box xMin] || [$span xMin] >= [$box xMax]} {
      continue
    }
    set site   [$row getSite]
    set step   [$site getWidth]
    set name   [$row getName]
    set orient [$row getOrient]
    set left   [$span xMin]
    set bottom [$span yMin]
    set west_sites [expr {([$box xMin] - $left) / $step}]
    set east_start [expr {$left + (([$box xMax] - $left + $step - 1) / $step) * $step}]
    set east_sites [expr {([$span xMax] - $east_start) / $step}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $left $bottom $orient HORIZONTAL $west_sites $step
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $bottom $orient HORIZONTAL $east_sites $step
    }
  }
}

# The keep-out and the channels between tiles hold no rows, so no rail or
# tap enters them.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    cut_rows_at $block [$blockage getBBox]
  }
}

# Taps and end caps, also in the short rows of the channel crossings
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
