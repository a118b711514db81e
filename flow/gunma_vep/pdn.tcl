# =============================================================================
# pdn.tcl
# Power grid of the cluster top
# =============================================================================

# The platform gives M8 and M9 no resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# =============================================================================
# Supplies
# =============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Band rails and M8/M9 mesh
# =============================================================================

# The mesh has straps of each net every 10.8 um on M9 and every 10.584 um
# on M8, so that every tile and every SRAM lies under both nets of M8. The
# M8 pitch is a tenth of the tile rows' pitch (105.84 um), and each pair of
# M8 straps lies inside the height of the channel crossings, whose rows and
# M3 straps reach the mesh only there. The rails reach it through
# thin M3 straps, because a stack from M2 straight to M9 is blocked wherever
# an M8 strap of the other net passes over. Stacks down from M8 are cut to
# two by two vias: a full array under a 1.6 um strap leaves pads as tall on
# M4 and M6 that close those layers' tracks, and global routing then took
# detours of 100 um in the south band.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M3 -width 0.09 -spacing 2.61 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 10.584 -offset 7.188 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M8} -max_rows 2 -max_columns 2
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Tiles
# =============================================================================

# The tile's supply pins are its M5 straps
define_pdn_grid -name tile -macro -cells vep_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M5 M8} -max_rows 2 -max_columns 2

# =============================================================================
# SRAMs
# =============================================================================

# M5 straps cross the SRAM's M4 supply pins and join M8
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -max_rows 2 -max_columns 2
