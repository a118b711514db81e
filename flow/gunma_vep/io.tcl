# =============================================================================
# io.tcl
# Port sides of the cluster top
# =============================================================================

# Input stream, south edge
set_io_pin_constraint -region bottom:* -pin_names [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser}]

# Output stream, west edge
set_io_pin_constraint -region left:* -pin_names [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tready m_axis_tlast}]

# Clock, reset and scan enable at the control corner
lassign $::env(TILE_ORIGIN) origin_x origin_y
set_io_pin_constraint -region bottom:0-$origin_x -pin_names [get_ports {clk rst_n scan_en}]

# Scan ports below the tile column of their chains
set tile_width [ord::dbu_to_microns [[[ord::get_db] findMaster vep_tile] getWidth]]
for {set column 0} {$column < 4} {incr column} {
  set left  [expr {$origin_x + $column * ($tile_width + $::env(TILE_CHANNEL_X))}]
  set right [expr {$left + $tile_width}]
  set first [expr {2 * $column}]
  set second [expr {$first + 1}]
  set_io_pin_constraint -region bottom:$left-$right \
    -pin_names [get_ports "scan_in\[$first\] scan_in\[$second\] scan_out\[$first\] scan_out\[$second\]"]
}
