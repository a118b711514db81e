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

# The mesh has a VDD and a VSS strap every 6.0 um on M9 and every 5.292 um
# on M8, so that every tile and every SRAM lies under both nets of M8. The
# M8 pitch is a twentieth of the tile rows' pitch (105.84 um), and one pair
# of M8 straps in twenty lies inside the height of each channel crossing,
# whose rows and M3 straps reach the mesh only there. M9 straps are 2.0 um
# wide, the layer's maximum, because the kit gives M8 and M9 0.401 ohm per
# square.
#
# Most of the bands' drop is local: in run P10 the channel between
# input_fifo[6] and [7], full of clock and SRAM clock buffers, drew 3.4 mA
# through 15 stacks and its cells saw up to 19 mV, while those just east of
# input_fifo[7] saw 2 mV. M8 at half the former 10.584 um pitch, with straps
# of 1.2 um in place of 2.0, doubles the stacks on every M3 strap and halves
# the M3 between them. On P10's placement this grid read 1.94% (VDD) and
# 1.78% (VSS) against 2.63% and 2.73%. Eight rows of cuts a stack as well
# read 1.79% and 1.62%, for twice the stack pads on M4 to M7.
#
# The rails reach the mesh through thin M3 straps, because a stack from M2
# straight to M9 is blocked wherever an M8 strap of the other net passes
# over. A stack from M3 to M8 has one V5 cut and is the largest resistance
# on the way, so each stack has four rows of cuts. The M3 straps stand
# 2.7 um apart: at 1.35 um the detailed placer ran for over 45 minutes on
# the top instead of 4 (run P4). Stacks are kept to a single column: a full
# array under a wide strap leaves pads as tall on M4 and M6 that close those
# layers' tracks, and global routing then took detours of 100 um in the
# south band.
# Their cuts are 0.08 um apart, because V6 cuts closer than 45 nm break the
# kit's spacing rule.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M3 -width 0.09 -spacing 2.61 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M8 -width 1.2 -spacing 1.2 -pitch 5.292 -offset 2.096 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.7 -extend_to_boundary
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M3 M8} -max_rows 4 -max_columns 2 -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# =============================================================================
# Tiles
# =============================================================================

# The tile's supply pins are its M5 straps. The solver feeds a macro at the
# middle of each pin, so the stacks there carry most of its current.
define_pdn_grid -name tile -macro -cells vep_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M5 M8} -max_rows 4 -max_columns 2 -cut_pitch {0.34 0.08}

# =============================================================================
# SRAMs
# =============================================================================

# M5 straps cross the SRAM's M4 supply pins and join M8. An SRAM draws
# about 5.5 mW over 280 um2, so it gets a strap of each net every 1.08 um and
# stacks of eight cuts.
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
# SRAM_STACK_ROWS (default 8) sets the rows of cuts; each stack's pads on
# M6 close that layer's tracks under every M8 strap over an SRAM.
set sram_stack_rows [expr {[info exists ::env(SRAM_STACK_ROWS)] ? $::env(SRAM_STACK_ROWS) : 8}]
add_pdn_connect -grid sram -layers {M5 M8} -max_rows $sram_stack_rows -max_columns 2 -cut_pitch {0.34 0.08}
