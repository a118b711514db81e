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

# =============================================================================
# Power
# =============================================================================

# The tile's share of the static drop is taken over the bench's sustained
# part, from the first output beat to the last input beat, in which every
# tile computes a cell in every slot. The tile is fed only where the top's
# M5-to-M8 stacks land on its straps, at the points that all 16 placements
# share, as written by flow/vep_tile/power_sources.py from the top's grid:
#   openroad -python flow/vep_tile/power_sources.py 2_4_floorplan_pdn.odb
[power]
from_ns = "sustained_start_ns"
to_ns   = "sustained_end_ns"
sources.VDD = [
  ["M5", 0.744, 2.552], ["M5", 0.744, 7.844], ["M5", 0.744, 13.136], ["M5", 0.744, 18.428],
  ["M5", 0.744, 23.72], ["M5", 0.744, 29.012], ["M5", 0.744, 34.304], ["M5", 0.744, 39.596],
  ["M5", 0.744, 44.888], ["M5", 0.744, 50.18], ["M5", 0.744, 55.472], ["M5", 0.744, 60.764],
  ["M5", 0.744, 66.056], ["M5", 0.744, 71.348], ["M5", 0.744, 76.64], ["M5", 0.744, 81.932],
  ["M5", 0.744, 87.224], ["M5", 0.744, 92.516], ["M5", 0.744, 97.808], ["M5", 3.972, 2.552],
  ["M5", 3.972, 7.844], ["M5", 3.972, 13.136], ["M5", 3.972, 18.428], ["M5", 3.972, 23.72],
  ["M5", 3.972, 29.012], ["M5", 3.972, 34.304], ["M5", 3.972, 39.596], ["M5", 3.972, 44.888],
  ["M5", 3.972, 50.18], ["M5", 3.972, 55.472], ["M5", 3.972, 60.764], ["M5", 3.972, 66.056],
  ["M5", 3.972, 71.348], ["M5", 3.972, 76.64], ["M5", 3.972, 81.932], ["M5", 3.972, 87.224],
  ["M5", 3.972, 92.516], ["M5", 3.972, 97.808], ["M5", 9.372, 2.552], ["M5", 9.372, 7.844],
  ["M5", 9.372, 13.136], ["M5", 9.372, 18.428], ["M5", 9.372, 23.72], ["M5", 9.372, 29.012],
  ["M5", 9.372, 34.304], ["M5", 9.372, 39.596], ["M5", 9.372, 44.888], ["M5", 9.372, 50.18],
  ["M5", 9.372, 55.472], ["M5", 9.372, 60.764], ["M5", 9.372, 66.056], ["M5", 9.372, 71.348],
  ["M5", 9.372, 76.64], ["M5", 9.372, 81.932], ["M5", 9.372, 87.224], ["M5", 9.372, 92.516],
  ["M5", 9.372, 97.808], ["M5", 14.772, 2.552], ["M5", 14.772, 7.844], ["M5", 14.772, 13.136],
  ["M5", 14.772, 18.428], ["M5", 14.772, 23.72], ["M5", 14.772, 29.012], ["M5", 14.772, 34.304],
  ["M5", 14.772, 39.596], ["M5", 14.772, 44.888], ["M5", 14.772, 50.18], ["M5", 14.772, 55.472],
  ["M5", 14.772, 60.764], ["M5", 14.772, 66.056], ["M5", 14.772, 71.348], ["M5", 14.772, 76.64],
  ["M5", 14.772, 81.932], ["M5", 14.772, 87.224], ["M5", 14.772, 92.516], ["M5", 14.772, 97.808],
  ["M5", 20.172, 2.552], ["M5", 20.172, 7.844], ["M5", 20.172, 13.136], ["M5", 20.172, 18.428],
  ["M5", 20.172, 23.72], ["M5", 20.172, 29.012], ["M5", 20.172, 34.304], ["M5", 20.172, 39.596],
  ["M5", 20.172, 44.888], ["M5", 20.172, 50.18], ["M5", 20.172, 55.472], ["M5", 20.172, 60.764],
  ["M5", 20.172, 66.056], ["M5", 20.172, 71.348], ["M5", 20.172, 76.64], ["M5", 20.172, 81.932],
  ["M5", 20.172, 87.224], ["M5", 20.172, 92.516], ["M5", 20.172, 97.808], ["M5", 25.572, 2.552],
  ["M5", 25.572, 7.844], ["M5", 25.572, 13.136], ["M5", 25.572, 18.428], ["M5", 25.572, 23.72],
  ["M5", 25.572, 29.012], ["M5", 25.572, 34.304], ["M5", 25.572, 39.596], ["M5", 25.572, 44.888],
  ["M5", 25.572, 50.18], ["M5", 25.572, 55.472], ["M5", 25.572, 60.764], ["M5", 25.572, 66.056],
  ["M5", 25.572, 71.348], ["M5", 25.572, 76.64], ["M5", 25.572, 81.932], ["M5", 25.572, 87.224],
  ["M5", 25.572, 92.516], ["M5", 25.572, 97.808], ["M5", 30.972, 2.552], ["M5", 30.972, 7.844],
  ["M5", 30.972, 13.136], ["M5", 30.972, 18.428], ["M5", 30.972, 23.72], ["M5", 30.972, 29.012],
  ["M5", 30.972, 34.304], ["M5", 30.972, 39.596], ["M5", 30.972, 44.888], ["M5", 30.972, 50.18],
  ["M5", 30.972, 55.472], ["M5", 30.972, 60.764], ["M5", 30.972, 66.056], ["M5", 30.972, 71.348],
  ["M5", 30.972, 76.64], ["M5", 30.972, 81.932], ["M5", 30.972, 87.224], ["M5", 30.972, 92.516],
  ["M5", 30.972, 97.808], ["M5", 36.372, 2.552], ["M5", 36.372, 7.844], ["M5", 36.372, 13.136],
  ["M5", 36.372, 18.428], ["M5", 36.372, 23.72], ["M5", 36.372, 29.012], ["M5", 36.372, 34.304],
  ["M5", 36.372, 39.596], ["M5", 36.372, 44.888], ["M5", 36.372, 50.18], ["M5", 36.372, 55.472],
  ["M5", 36.372, 60.764], ["M5", 36.372, 66.056], ["M5", 36.372, 71.348], ["M5", 36.372, 76.64],
  ["M5", 36.372, 81.932], ["M5", 36.372, 87.224], ["M5", 36.372, 92.516], ["M5", 36.372, 97.808],
  ["M5", 41.772, 2.552], ["M5", 41.772, 7.844], ["M5", 41.772, 13.136], ["M5", 41.772, 18.428],
  ["M5", 41.772, 23.72], ["M5", 41.772, 29.012], ["M5", 41.772, 34.304], ["M5", 41.772, 39.596],
  ["M5", 41.772, 44.888], ["M5", 41.772, 50.18], ["M5", 41.772, 55.472], ["M5", 41.772, 60.764],
  ["M5", 41.772, 66.056], ["M5", 41.772, 71.348], ["M5", 41.772, 76.64], ["M5", 41.772, 81.932],
  ["M5", 41.772, 87.224], ["M5", 41.772, 92.516], ["M5", 41.772, 97.808], ["M5", 47.172, 2.552],
  ["M5", 47.172, 7.844], ["M5", 47.172, 13.136], ["M5", 47.172, 18.428], ["M5", 47.172, 23.72],
  ["M5", 47.172, 29.012], ["M5", 47.172, 34.304], ["M5", 47.172, 39.596], ["M5", 47.172, 44.888],
  ["M5", 47.172, 50.18], ["M5", 47.172, 55.472], ["M5", 47.172, 60.764], ["M5", 47.172, 66.056],
  ["M5", 47.172, 71.348], ["M5", 47.172, 76.64], ["M5", 47.172, 81.932], ["M5", 47.172, 87.224],
  ["M5", 47.172, 92.516], ["M5", 47.172, 97.808], ["M5", 52.572, 2.552], ["M5", 52.572, 7.844],
  ["M5", 52.572, 13.136], ["M5", 52.572, 18.428], ["M5", 52.572, 23.72], ["M5", 52.572, 29.012],
  ["M5", 52.572, 34.304], ["M5", 52.572, 39.596], ["M5", 52.572, 44.888], ["M5", 52.572, 50.18],
  ["M5", 52.572, 55.472], ["M5", 52.572, 60.764], ["M5", 52.572, 66.056], ["M5", 52.572, 71.348],
  ["M5", 52.572, 76.64], ["M5", 52.572, 81.932], ["M5", 52.572, 87.224], ["M5", 52.572, 92.516],
  ["M5", 52.572, 97.808], ["M5", 57.972, 2.552], ["M5", 57.972, 7.844], ["M5", 57.972, 13.136],
  ["M5", 57.972, 18.428], ["M5", 57.972, 23.72], ["M5", 57.972, 29.012], ["M5", 57.972, 34.304],
  ["M5", 57.972, 39.596], ["M5", 57.972, 44.888], ["M5", 57.972, 50.18], ["M5", 57.972, 55.472],
  ["M5", 57.972, 60.764], ["M5", 57.972, 66.056], ["M5", 57.972, 71.348], ["M5", 57.972, 76.64],
  ["M5", 57.972, 81.932], ["M5", 57.972, 87.224], ["M5", 57.972, 92.516], ["M5", 57.972, 97.808],
  ["M5", 63.372, 2.552], ["M5", 63.372, 7.844], ["M5", 63.372, 13.136], ["M5", 63.372, 18.428],
  ["M5", 63.372, 23.72], ["M5", 63.372, 29.012], ["M5", 63.372, 34.304], ["M5", 63.372, 39.596],
  ["M5", 63.372, 44.888], ["M5", 63.372, 50.18], ["M5", 63.372, 55.472], ["M5", 63.372, 60.764],
  ["M5", 63.372, 66.056], ["M5", 63.372, 71.348], ["M5", 63.372, 76.64], ["M5", 63.372, 81.932],
  ["M5", 63.372, 87.224], ["M5", 63.372, 92.516], ["M5", 63.372, 97.808], ["M5", 68.772, 2.552],
  ["M5", 68.772, 7.844], ["M5", 68.772, 13.136], ["M5", 68.772, 18.428], ["M5", 68.772, 23.72],
  ["M5", 68.772, 29.012], ["M5", 68.772, 34.304], ["M5", 68.772, 39.596], ["M5", 68.772, 44.888],
  ["M5", 68.772, 50.18], ["M5", 68.772, 55.472], ["M5", 68.772, 60.764], ["M5", 68.772, 66.056],
  ["M5", 68.772, 71.348], ["M5", 68.772, 76.64], ["M5", 68.772, 81.932], ["M5", 68.772, 87.224],
  ["M5", 68.772, 92.516], ["M5", 68.772, 97.808], ["M5", 74.172, 2.552], ["M5", 74.172, 7.844],
  ["M5", 74.172, 13.136], ["M5", 74.172, 18.428], ["M5", 74.172, 23.72], ["M5", 74.172, 29.012],
  ["M5", 74.172, 34.304], ["M5", 74.172, 39.596], ["M5", 74.172, 44.888], ["M5", 74.172, 50.18],
  ["M5", 74.172, 55.472], ["M5", 74.172, 60.764], ["M5", 74.172, 66.056], ["M5", 74.172, 71.348],
  ["M5", 74.172, 76.64], ["M5", 74.172, 81.932], ["M5", 74.172, 87.224], ["M5", 74.172, 92.516],
  ["M5", 74.172, 97.808], ["M5", 79.572, 2.552], ["M5", 79.572, 7.844], ["M5", 79.572, 13.136],
  ["M5", 79.572, 18.428], ["M5", 79.572, 23.72], ["M5", 79.572, 29.012], ["M5", 79.572, 34.304],
  ["M5", 79.572, 39.596], ["M5", 79.572, 44.888], ["M5", 79.572, 50.18], ["M5", 79.572, 55.472],
  ["M5", 79.572, 60.764], ["M5", 79.572, 66.056], ["M5", 79.572, 71.348], ["M5", 79.572, 76.64],
  ["M5", 79.572, 81.932], ["M5", 79.572, 87.224], ["M5", 79.572, 92.516], ["M5", 79.572, 97.808],
  ["M5", 84.972, 2.552], ["M5", 84.972, 7.844], ["M5", 84.972, 13.136], ["M5", 84.972, 18.428],
  ["M5", 84.972, 23.72], ["M5", 84.972, 29.012], ["M5", 84.972, 34.304], ["M5", 84.972, 39.596],
  ["M5", 84.972, 44.888], ["M5", 84.972, 50.18], ["M5", 84.972, 55.472], ["M5", 84.972, 60.764],
  ["M5", 84.972, 66.056], ["M5", 84.972, 71.348], ["M5", 84.972, 76.64], ["M5", 84.972, 81.932],
  ["M5", 84.972, 87.224], ["M5", 84.972, 92.516], ["M5", 84.972, 97.808], ["M5", 90.372, 2.552],
  ["M5", 90.372, 7.844], ["M5", 90.372, 13.136], ["M5", 90.372, 18.428], ["M5", 90.372, 23.72],
  ["M5", 90.372, 29.012], ["M5", 90.372, 34.304], ["M5", 90.372, 39.596], ["M5", 90.372, 44.888],
  ["M5", 90.372, 50.18], ["M5", 90.372, 55.472], ["M5", 90.372, 60.764], ["M5", 90.372, 66.056],
  ["M5", 90.372, 71.348], ["M5", 90.372, 76.64], ["M5", 90.372, 81.932], ["M5", 90.372, 87.224],
  ["M5", 90.372, 92.516], ["M5", 90.372, 97.808], ["M5", 95.772, 2.552], ["M5", 95.772, 7.844],
  ["M5", 95.772, 13.136], ["M5", 95.772, 18.428], ["M5", 95.772, 23.72], ["M5", 95.772, 29.012],
  ["M5", 95.772, 34.304], ["M5", 95.772, 39.596], ["M5", 95.772, 44.888], ["M5", 95.772, 50.18],
  ["M5", 95.772, 55.472], ["M5", 95.772, 60.764], ["M5", 95.772, 66.056], ["M5", 95.772, 71.348],
  ["M5", 95.772, 76.64], ["M5", 95.772, 81.932], ["M5", 95.772, 87.224], ["M5", 95.772, 92.516],
  ["M5", 95.772, 97.808], ["M5", 99.912, 2.552], ["M5", 99.912, 7.844], ["M5", 99.912, 13.136],
  ["M5", 99.912, 18.428], ["M5", 99.912, 23.72], ["M5", 99.912, 29.012], ["M5", 99.912, 34.304],
  ["M5", 99.912, 39.596], ["M5", 99.912, 44.888], ["M5", 99.912, 50.18], ["M5", 99.912, 55.472],
  ["M5", 99.912, 60.764], ["M5", 99.912, 66.056], ["M5", 99.912, 71.348], ["M5", 99.912, 76.64],
  ["M5", 99.912, 81.932], ["M5", 99.912, 87.224], ["M5", 99.912, 92.516], ["M5", 99.912, 97.808],
]
sources.VSS = [
  ["M5", 0.936, 5.444], ["M5", 0.936, 10.736], ["M5", 0.936, 16.028], ["M5", 0.936, 21.32],
  ["M5", 0.936, 26.612], ["M5", 0.936, 31.904], ["M5", 0.936, 37.196], ["M5", 0.936, 42.488],
  ["M5", 0.936, 47.78], ["M5", 0.936, 53.072], ["M5", 0.936, 58.364], ["M5", 0.936, 63.656],
  ["M5", 0.936, 68.948], ["M5", 0.936, 74.24], ["M5", 0.936, 79.532], ["M5", 0.936, 84.824],
  ["M5", 0.936, 90.116], ["M5", 0.936, 95.408], ["M5", 3.78, 0.718], ["M5", 3.78, 5.444],
  ["M5", 3.78, 10.736], ["M5", 3.78, 16.028], ["M5", 3.78, 21.32], ["M5", 3.78, 26.612],
  ["M5", 3.78, 31.904], ["M5", 3.78, 37.196], ["M5", 3.78, 42.488], ["M5", 3.78, 47.78],
  ["M5", 3.78, 53.072], ["M5", 3.78, 58.364], ["M5", 3.78, 63.656], ["M5", 3.78, 68.948],
  ["M5", 3.78, 74.24], ["M5", 3.78, 79.532], ["M5", 3.78, 84.824], ["M5", 3.78, 90.116],
  ["M5", 3.78, 95.408], ["M5", 9.18, 0.718], ["M5", 9.18, 5.444], ["M5", 9.18, 10.736],
  ["M5", 9.18, 16.028], ["M5", 9.18, 21.32], ["M5", 9.18, 26.612], ["M5", 9.18, 31.904],
  ["M5", 9.18, 37.196], ["M5", 9.18, 42.488], ["M5", 9.18, 47.78], ["M5", 9.18, 53.072],
  ["M5", 9.18, 58.364], ["M5", 9.18, 63.656], ["M5", 9.18, 68.948], ["M5", 9.18, 74.24],
  ["M5", 9.18, 79.532], ["M5", 9.18, 84.824], ["M5", 9.18, 90.116], ["M5", 9.18, 95.408],
  ["M5", 14.58, 0.718], ["M5", 14.58, 5.444], ["M5", 14.58, 10.736], ["M5", 14.58, 16.028],
  ["M5", 14.58, 21.32], ["M5", 14.58, 26.612], ["M5", 14.58, 31.904], ["M5", 14.58, 37.196],
  ["M5", 14.58, 42.488], ["M5", 14.58, 47.78], ["M5", 14.58, 53.072], ["M5", 14.58, 58.364],
  ["M5", 14.58, 63.656], ["M5", 14.58, 68.948], ["M5", 14.58, 74.24], ["M5", 14.58, 79.532],
  ["M5", 14.58, 84.824], ["M5", 14.58, 90.116], ["M5", 14.58, 95.408], ["M5", 19.98, 0.718],
  ["M5", 19.98, 5.444], ["M5", 19.98, 10.736], ["M5", 19.98, 16.028], ["M5", 19.98, 21.32],
  ["M5", 19.98, 26.612], ["M5", 19.98, 31.904], ["M5", 19.98, 37.196], ["M5", 19.98, 42.488],
  ["M5", 19.98, 47.78], ["M5", 19.98, 53.072], ["M5", 19.98, 58.364], ["M5", 19.98, 63.656],
  ["M5", 19.98, 68.948], ["M5", 19.98, 74.24], ["M5", 19.98, 79.532], ["M5", 19.98, 84.824],
  ["M5", 19.98, 90.116], ["M5", 19.98, 95.408], ["M5", 25.38, 0.718], ["M5", 25.38, 5.444],
  ["M5", 25.38, 10.736], ["M5", 25.38, 16.028], ["M5", 25.38, 21.32], ["M5", 25.38, 26.612],
  ["M5", 25.38, 31.904], ["M5", 25.38, 37.196], ["M5", 25.38, 42.488], ["M5", 25.38, 47.78],
  ["M5", 25.38, 53.072], ["M5", 25.38, 58.364], ["M5", 25.38, 63.656], ["M5", 25.38, 68.948],
  ["M5", 25.38, 74.24], ["M5", 25.38, 79.532], ["M5", 25.38, 84.824], ["M5", 25.38, 90.116],
  ["M5", 25.38, 95.408], ["M5", 30.78, 0.718], ["M5", 30.78, 5.444], ["M5", 30.78, 10.736],
  ["M5", 30.78, 16.028], ["M5", 30.78, 21.32], ["M5", 30.78, 26.612], ["M5", 30.78, 31.904],
  ["M5", 30.78, 37.196], ["M5", 30.78, 42.488], ["M5", 30.78, 47.78], ["M5", 30.78, 53.072],
  ["M5", 30.78, 58.364], ["M5", 30.78, 63.656], ["M5", 30.78, 68.948], ["M5", 30.78, 74.24],
  ["M5", 30.78, 79.532], ["M5", 30.78, 84.824], ["M5", 30.78, 90.116], ["M5", 30.78, 95.408],
  ["M5", 36.18, 0.718], ["M5", 36.18, 5.444], ["M5", 36.18, 10.736], ["M5", 36.18, 16.028],
  ["M5", 36.18, 21.32], ["M5", 36.18, 26.612], ["M5", 36.18, 31.904], ["M5", 36.18, 37.196],
  ["M5", 36.18, 42.488], ["M5", 36.18, 47.78], ["M5", 36.18, 53.072], ["M5", 36.18, 58.364],
  ["M5", 36.18, 63.656], ["M5", 36.18, 68.948], ["M5", 36.18, 74.24], ["M5", 36.18, 79.532],
  ["M5", 36.18, 84.824], ["M5", 36.18, 90.116], ["M5", 36.18, 95.408], ["M5", 41.58, 0.718],
  ["M5", 41.58, 5.444], ["M5", 41.58, 10.736], ["M5", 41.58, 16.028], ["M5", 41.58, 21.32],
  ["M5", 41.58, 26.612], ["M5", 41.58, 31.904], ["M5", 41.58, 37.196], ["M5", 41.58, 42.488],
  ["M5", 41.58, 47.78], ["M5", 41.58, 53.072], ["M5", 41.58, 58.364], ["M5", 41.58, 63.656],
  ["M5", 41.58, 68.948], ["M5", 41.58, 74.24], ["M5", 41.58, 79.532], ["M5", 41.58, 84.824],
  ["M5", 41.58, 90.116], ["M5", 41.58, 95.408], ["M5", 46.98, 0.718], ["M5", 46.98, 5.444],
  ["M5", 46.98, 10.736], ["M5", 46.98, 16.028], ["M5", 46.98, 21.32], ["M5", 46.98, 26.612],
  ["M5", 46.98, 31.904], ["M5", 46.98, 37.196], ["M5", 46.98, 42.488], ["M5", 46.98, 47.78],
  ["M5", 46.98, 53.072], ["M5", 46.98, 58.364], ["M5", 46.98, 63.656], ["M5", 46.98, 68.948],
  ["M5", 46.98, 74.24], ["M5", 46.98, 79.532], ["M5", 46.98, 84.824], ["M5", 46.98, 90.116],
  ["M5", 46.98, 95.408], ["M5", 52.38, 0.718], ["M5", 52.38, 5.444], ["M5", 52.38, 10.736],
  ["M5", 52.38, 16.028], ["M5", 52.38, 21.32], ["M5", 52.38, 26.612], ["M5", 52.38, 31.904],
  ["M5", 52.38, 37.196], ["M5", 52.38, 42.488], ["M5", 52.38, 47.78], ["M5", 52.38, 53.072],
  ["M5", 52.38, 58.364], ["M5", 52.38, 63.656], ["M5", 52.38, 68.948], ["M5", 52.38, 74.24],
  ["M5", 52.38, 79.532], ["M5", 52.38, 84.824], ["M5", 52.38, 90.116], ["M5", 52.38, 95.408],
  ["M5", 57.78, 0.718], ["M5", 57.78, 5.444], ["M5", 57.78, 10.736], ["M5", 57.78, 16.028],
  ["M5", 57.78, 21.32], ["M5", 57.78, 26.612], ["M5", 57.78, 31.904], ["M5", 57.78, 37.196],
  ["M5", 57.78, 42.488], ["M5", 57.78, 47.78], ["M5", 57.78, 53.072], ["M5", 57.78, 58.364],
  ["M5", 57.78, 63.656], ["M5", 57.78, 68.948], ["M5", 57.78, 74.24], ["M5", 57.78, 79.532],
  ["M5", 57.78, 84.824], ["M5", 57.78, 90.116], ["M5", 57.78, 95.408], ["M5", 63.18, 0.718],
  ["M5", 63.18, 5.444], ["M5", 63.18, 10.736], ["M5", 63.18, 16.028], ["M5", 63.18, 21.32],
  ["M5", 63.18, 26.612], ["M5", 63.18, 31.904], ["M5", 63.18, 37.196], ["M5", 63.18, 42.488],
  ["M5", 63.18, 47.78], ["M5", 63.18, 53.072], ["M5", 63.18, 58.364], ["M5", 63.18, 63.656],
  ["M5", 63.18, 68.948], ["M5", 63.18, 74.24], ["M5", 63.18, 79.532], ["M5", 63.18, 84.824],
  ["M5", 63.18, 90.116], ["M5", 63.18, 95.408], ["M5", 68.58, 0.718], ["M5", 68.58, 5.444],
  ["M5", 68.58, 10.736], ["M5", 68.58, 16.028], ["M5", 68.58, 21.32], ["M5", 68.58, 26.612],
  ["M5", 68.58, 31.904], ["M5", 68.58, 37.196], ["M5", 68.58, 42.488], ["M5", 68.58, 47.78],
  ["M5", 68.58, 53.072], ["M5", 68.58, 58.364], ["M5", 68.58, 63.656], ["M5", 68.58, 68.948],
  ["M5", 68.58, 74.24], ["M5", 68.58, 79.532], ["M5", 68.58, 84.824], ["M5", 68.58, 90.116],
  ["M5", 68.58, 95.408], ["M5", 73.98, 0.718], ["M5", 73.98, 5.444], ["M5", 73.98, 10.736],
  ["M5", 73.98, 16.028], ["M5", 73.98, 21.32], ["M5", 73.98, 26.612], ["M5", 73.98, 31.904],
  ["M5", 73.98, 37.196], ["M5", 73.98, 42.488], ["M5", 73.98, 47.78], ["M5", 73.98, 53.072],
  ["M5", 73.98, 58.364], ["M5", 73.98, 63.656], ["M5", 73.98, 68.948], ["M5", 73.98, 74.24],
  ["M5", 73.98, 79.532], ["M5", 73.98, 84.824], ["M5", 73.98, 90.116], ["M5", 73.98, 95.408],
  ["M5", 79.38, 0.718], ["M5", 79.38, 5.444], ["M5", 79.38, 10.736], ["M5", 79.38, 16.028],
  ["M5", 79.38, 21.32], ["M5", 79.38, 26.612], ["M5", 79.38, 31.904], ["M5", 79.38, 37.196],
  ["M5", 79.38, 42.488], ["M5", 79.38, 47.78], ["M5", 79.38, 53.072], ["M5", 79.38, 58.364],
  ["M5", 79.38, 63.656], ["M5", 79.38, 68.948], ["M5", 79.38, 74.24], ["M5", 79.38, 79.532],
  ["M5", 79.38, 84.824], ["M5", 79.38, 90.116], ["M5", 79.38, 95.408], ["M5", 84.78, 0.718],
  ["M5", 84.78, 5.444], ["M5", 84.78, 10.736], ["M5", 84.78, 16.028], ["M5", 84.78, 21.32],
  ["M5", 84.78, 26.612], ["M5", 84.78, 31.904], ["M5", 84.78, 37.196], ["M5", 84.78, 42.488],
  ["M5", 84.78, 47.78], ["M5", 84.78, 53.072], ["M5", 84.78, 58.364], ["M5", 84.78, 63.656],
  ["M5", 84.78, 68.948], ["M5", 84.78, 74.24], ["M5", 84.78, 79.532], ["M5", 84.78, 84.824],
  ["M5", 84.78, 90.116], ["M5", 84.78, 95.408], ["M5", 90.18, 0.718], ["M5", 90.18, 5.444],
  ["M5", 90.18, 10.736], ["M5", 90.18, 16.028], ["M5", 90.18, 21.32], ["M5", 90.18, 26.612],
  ["M5", 90.18, 31.904], ["M5", 90.18, 37.196], ["M5", 90.18, 42.488], ["M5", 90.18, 47.78],
  ["M5", 90.18, 53.072], ["M5", 90.18, 58.364], ["M5", 90.18, 63.656], ["M5", 90.18, 68.948],
  ["M5", 90.18, 74.24], ["M5", 90.18, 79.532], ["M5", 90.18, 84.824], ["M5", 90.18, 90.116],
  ["M5", 90.18, 95.408], ["M5", 95.58, 0.718], ["M5", 95.58, 5.444], ["M5", 95.58, 10.736],
  ["M5", 95.58, 16.028], ["M5", 95.58, 21.32], ["M5", 95.58, 26.612], ["M5", 95.58, 31.904],
  ["M5", 95.58, 37.196], ["M5", 95.58, 42.488], ["M5", 95.58, 47.78], ["M5", 95.58, 53.072],
  ["M5", 95.58, 58.364], ["M5", 95.58, 63.656], ["M5", 95.58, 68.948], ["M5", 95.58, 74.24],
  ["M5", 95.58, 79.532], ["M5", 95.58, 84.824], ["M5", 95.58, 90.116], ["M5", 95.58, 95.408],
  ["M5", 99.72, 5.444], ["M5", 99.72, 10.736], ["M5", 99.72, 16.028], ["M5", 99.72, 21.32],
  ["M5", 99.72, 26.612], ["M5", 99.72, 31.904], ["M5", 99.72, 37.196], ["M5", 99.72, 42.488],
  ["M5", 99.72, 47.78], ["M5", 99.72, 53.072], ["M5", 99.72, 58.364], ["M5", 99.72, 63.656],
  ["M5", 99.72, 68.948], ["M5", 99.72, 74.24], ["M5", 99.72, 79.532], ["M5", 99.72, 84.824],
  ["M5", 99.72, 90.116], ["M5", 99.72, 95.408],
]
