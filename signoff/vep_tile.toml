# =============================================================================
# vep_tile.toml
# Sign-off configuration of the compute tile
# =============================================================================

include = "signoff/vep_tile.limits.toml"
design  = "designs/vep_tile.json"

[files]
synth = "build/flow_tile/results/asap7/vep_tile/base/1_2_yosys.v"
odb   = "build/flow_tile/results/asap7/vep_tile/base/6_final.odb"
gds   = "build/flow_tile/results/asap7/vep_tile/base/6_final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["flow/sdc/vep_tile_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["flow/sdc/vep_tile_scan_shift.sdc"]

# =============================================================================
# Port budgets by interface and mode
# =============================================================================

# Links to the neighbouring tiles and the top are flop to flop across a channel
# of at most 8 um. The sending tile keeps 350 ps and the receiving tile 650 ps
# of the cycle. Inputs hold 85 ps of margin at FF for 50 ps of skew between
# tile subtrees, 18 ps of derate on their split paths, 10 ps of uncertainty
# and a few ps for flat timing.
[[timing.port]]
name      = ["*_own_in*", "*_own_out*", "*_fwd_in*", "*_fwd_out*"]
modes     = ["func"]
input_ns  = [-0.085, 0.350]
output_ns = [0.0, 0.650]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["south_slice*", "north_slice*", "east_result*", "west_result*"]
modes     = ["func"]
input_ns  = [-0.085, 0.350]
output_ns = [0.0, 0.650]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["*_control*", "*_config*", "*_position*", "*_rst_n", "*_scan_en", "*_scan_in*", "*_scan_out*"]
modes     = ["func"]
input_ns  = [-0.085, 0.350]
output_ns = [0.0, 0.650]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Every port during scan shift at 100 MHz, with the functional hold margin
[[timing.port]]
name      = ["*"]
modes     = ["scan_shift"]
input_ns  = [-0.085, 2.000]
output_ns = [0.0, 2.000]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Clock port driver in functional mode
[[timing.port]]
name   = ["clk"]
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { south_scan_en = 0 }
ports  = ["south_scan_in*", "north_scan_in*", "north_scan_out*", "south_scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

# =============================================================================
# Bench
# =============================================================================

# The top's row-staging SRAM, needed only to run the top's bench around the tile
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]
