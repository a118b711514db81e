# =============================================================================
# pdn.tcl
# Power grid of the compute tile on M1 to M5
# =============================================================================

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Ring, rails and straps
# The M5 straps and the ring are the tile's supply pins, so the top's via
# stacks land on them. M4 carries only the ring's horizontal sides in the core
# margin: an M4 strap inside the core leaves the rails within 0.5 um of it
# without a stack to M5 (PDN-0178).
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_ring -grid tile -layers {M5 M4} \
  -widths $::env(TILE_STRAP_WIDTH) -spacings $::env(TILE_STRAP_SPACING) \
  -core_offset $::env(TILE_RING_OFFSET)
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 \
  -width $::env(TILE_STRAP_WIDTH) -spacing $::env(TILE_STRAP_SPACING) \
  -pitch $::env(TILE_STRAP_PITCH) -offset $::env(TILE_STRAP_OFFSET) \
  -extend_to_core_ring

# Vias
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M4 M5}
