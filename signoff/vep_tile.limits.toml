# =============================================================================
# vep_tile.limits.toml : sign-off limits of the compute tile
# =============================================================================

kind  = "block"
kit   = "asap7"
cells = 44000                     # twice the planned 22,000 cells of the tile

# Share of the 3% static drop budget per rail; the top holds the other 2.5%
[limits]
ir_drop_pct = 0.5

# Tile routes and supplies on M1 to M5 only
[routing]
top_layer        = "M5"
top_supply_layer = "M5"

# =============================================================================
# Clocks by mode
# =============================================================================

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "core_clk"
modes          = ["scan_shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# =============================================================================
# Goals
# =============================================================================

# Outline fixed at RTL freeze from 57% utilization: 100.656 x 99.36 um
[[goal]]
figure = "die_area_um2"
max    = 10001.2
