# =============================================================================
# gunma_vep.limits.toml : sign-off limits of the cluster top
# =============================================================================

kind  = "block"
kit   = "asap7"
cells = 30000                     # twice the planned 15,000 cells of the top's own logic

# Share of the 3% static drop budget per rail; each tile holds the other 0.5%
[limits]
ir_drop_pct = 2.5

# Signals on M1 to M7, power mesh on M8 and M9
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Static drop assumes 2.5 mW per row-staging SRAM. The kit's SRAM Liberty
# already charges about 5.5 mW at 1 GHz (1.345 pJ on each edge of both clock
# pins, 0.129 mW leakage), and power.macro_mw would add to that, so no extra
# macro power is set: each SRAM is loaded with its Liberty power, above the
# 2.5 mW assumed. Each tile is loaded with its own run's power.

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
# Port budgets by interface and mode
# =============================================================================

# Input stream: the NoC port abuts the south edge
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Output stream: the consumer lies past the west-edge SRAMs
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 10.0

# Reset, scan and clock ports in functional mode
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Every port during scan shift at 100 MHz
[[timing.port]]
name      = ["*"]
modes     = ["scan_shift"]
input_ns  = [0.0, 2.000]
output_ns = [0.0, 2.000]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# =============================================================================
# Goals
# =============================================================================

# Sustained rate of the workload run: cells delivered per 8 cycles
[[goal]]
figure = "bench_cells_per_8_cycles"
min    = 16.0

# Outline fixed at RTL freeze from 57% tile utilization: 451.008 x 507.6 um
[[goal]]
figure = "die_area_um2"
max    = 228932
