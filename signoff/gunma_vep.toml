# =============================================================================
# gunma_vep.toml
# Sign-off configuration of the cluster top
# =============================================================================

include = "signoff/gunma_vep.limits.toml"
design  = "designs/gunma_vep.json"

# Flow results of both levels; -D points them elsewhere
[vars]
top  = "build/flow_top/results/asap7/gunma_vep/base"
tile = "build/handoff/vep_tile"

[files]
synth = "$top/1_2_yosys.v"
odb   = "$top/6_final.odb"
gds   = "$top/6_final.gds"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["flow/sdc/gunma_vep_func.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["flow/sdc/gunma_vep_scan_shift.sdc"]

# =============================================================================
# Macros
# =============================================================================

# Hardened tile, signed off at its own level
[[macro]]
name = "vep_tile"
lef  = "$tile/vep_tile.lef"
gds  = "$tile/6_final.gds"
lib  = { slow = "$tile/vep_tile_slow.lib", typical = "$tile/vep_tile_typ.lib", fast = "$tile/vep_tile_fast.lib" }

# Row-staging SRAM of the kit, simulated by the project's 1R1W model
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the top's flops for scan flops and stitches them into the tile chains after placement"

# =============================================================================
# Power
# =============================================================================

# The chip feeds the M9 straps from bumps 50 um apart on each rail. Each bump
# is a set of points on the straps under its 16 um pad, as written by
# flow/gunma_vep/bumps.py from the grid of the placed top.
[power]
sources.VDD = [
  ["M9", 30.564, 17.0], ["M9", 30.564, 21.0], ["M9", 30.564, 25.0], ["M9", 30.564, 29.0], ["M9", 30.564, 33.0], ["M9", 19.764, 17.0],
  ["M9", 19.764, 21.0], ["M9", 19.764, 25.0], ["M9", 19.764, 29.0], ["M9", 19.764, 33.0], ["M9", 73.764, 17.0], ["M9", 73.764, 21.0],
  ["M9", 73.764, 25.0], ["M9", 73.764, 29.0], ["M9", 73.764, 33.0], ["M9", 127.764, 17.0], ["M9", 127.764, 21.0], ["M9", 127.764, 25.0],
  ["M9", 127.764, 29.0], ["M9", 127.764, 33.0], ["M9", 116.964, 17.0], ["M9", 116.964, 21.0], ["M9", 116.964, 25.0], ["M9", 116.964, 29.0],
  ["M9", 116.964, 33.0], ["M9", 181.764, 17.0], ["M9", 181.764, 21.0], ["M9", 181.764, 25.0], ["M9", 181.764, 29.0], ["M9", 181.764, 33.0],
  ["M9", 170.964, 17.0], ["M9", 170.964, 21.0], ["M9", 170.964, 25.0], ["M9", 170.964, 29.0], ["M9", 170.964, 33.0], ["M9", 224.964, 17.0],
  ["M9", 224.964, 21.0], ["M9", 224.964, 25.0], ["M9", 224.964, 29.0], ["M9", 224.964, 33.0], ["M9", 278.964, 17.0], ["M9", 278.964, 21.0],
  ["M9", 278.964, 25.0], ["M9", 278.964, 29.0], ["M9", 278.964, 33.0], ["M9", 268.164, 17.0], ["M9", 268.164, 21.0], ["M9", 268.164, 25.0],
  ["M9", 268.164, 29.0], ["M9", 268.164, 33.0], ["M9", 332.964, 17.0], ["M9", 332.964, 21.0], ["M9", 332.964, 25.0], ["M9", 332.964, 29.0],
  ["M9", 332.964, 33.0], ["M9", 322.164, 17.0], ["M9", 322.164, 21.0], ["M9", 322.164, 25.0], ["M9", 322.164, 29.0], ["M9", 322.164, 33.0],
  ["M9", 376.164, 17.0], ["M9", 376.164, 21.0], ["M9", 376.164, 25.0], ["M9", 376.164, 29.0], ["M9", 376.164, 33.0], ["M9", 30.564, 67.0],
  ["M9", 30.564, 71.0], ["M9", 30.564, 75.0], ["M9", 30.564, 79.0], ["M9", 30.564, 83.0], ["M9", 19.764, 67.0], ["M9", 19.764, 71.0],
  ["M9", 19.764, 75.0], ["M9", 19.764, 79.0], ["M9", 19.764, 83.0], ["M9", 73.764, 67.0], ["M9", 73.764, 71.0], ["M9", 73.764, 75.0],
  ["M9", 73.764, 79.0], ["M9", 73.764, 83.0], ["M9", 127.764, 67.0], ["M9", 127.764, 71.0], ["M9", 127.764, 75.0], ["M9", 127.764, 79.0],
  ["M9", 127.764, 83.0], ["M9", 116.964, 67.0], ["M9", 116.964, 71.0], ["M9", 116.964, 75.0], ["M9", 116.964, 79.0], ["M9", 116.964, 83.0],
  ["M9", 181.764, 67.0], ["M9", 181.764, 71.0], ["M9", 181.764, 75.0], ["M9", 181.764, 79.0], ["M9", 181.764, 83.0], ["M9", 170.964, 67.0],
  ["M9", 170.964, 71.0], ["M9", 170.964, 75.0], ["M9", 170.964, 79.0], ["M9", 170.964, 83.0], ["M9", 224.964, 67.0], ["M9", 224.964, 71.0],
  ["M9", 224.964, 75.0], ["M9", 224.964, 79.0], ["M9", 224.964, 83.0], ["M9", 278.964, 67.0], ["M9", 278.964, 71.0], ["M9", 278.964, 75.0],
  ["M9", 278.964, 79.0], ["M9", 278.964, 83.0], ["M9", 268.164, 67.0], ["M9", 268.164, 71.0], ["M9", 268.164, 75.0], ["M9", 268.164, 79.0],
  ["M9", 268.164, 83.0], ["M9", 332.964, 67.0], ["M9", 332.964, 71.0], ["M9", 332.964, 75.0], ["M9", 332.964, 79.0], ["M9", 332.964, 83.0],
  ["M9", 322.164, 67.0], ["M9", 322.164, 71.0], ["M9", 322.164, 75.0], ["M9", 322.164, 79.0], ["M9", 322.164, 83.0], ["M9", 376.164, 67.0],
  ["M9", 376.164, 71.0], ["M9", 376.164, 75.0], ["M9", 376.164, 79.0], ["M9", 376.164, 83.0], ["M9", 30.564, 117.0], ["M9", 30.564, 121.0],
  ["M9", 30.564, 125.0], ["M9", 30.564, 129.0], ["M9", 30.564, 133.0], ["M9", 19.764, 117.0], ["M9", 19.764, 121.0], ["M9", 19.764, 125.0],
  ["M9", 19.764, 129.0], ["M9", 19.764, 133.0], ["M9", 73.764, 117.0], ["M9", 73.764, 121.0], ["M9", 73.764, 125.0], ["M9", 73.764, 129.0],
  ["M9", 73.764, 133.0], ["M9", 127.764, 117.0], ["M9", 127.764, 121.0], ["M9", 127.764, 125.0], ["M9", 127.764, 129.0], ["M9", 127.764, 133.0],
  ["M9", 116.964, 117.0], ["M9", 116.964, 121.0], ["M9", 116.964, 125.0], ["M9", 116.964, 129.0], ["M9", 116.964, 133.0], ["M9", 181.764, 117.0],
  ["M9", 181.764, 121.0], ["M9", 181.764, 125.0], ["M9", 181.764, 129.0], ["M9", 181.764, 133.0], ["M9", 170.964, 117.0], ["M9", 170.964, 121.0],
  ["M9", 170.964, 125.0], ["M9", 170.964, 129.0], ["M9", 170.964, 133.0], ["M9", 224.964, 117.0], ["M9", 224.964, 121.0], ["M9", 224.964, 125.0],
  ["M9", 224.964, 129.0], ["M9", 224.964, 133.0], ["M9", 278.964, 117.0], ["M9", 278.964, 121.0], ["M9", 278.964, 125.0], ["M9", 278.964, 129.0],
  ["M9", 278.964, 133.0], ["M9", 268.164, 117.0], ["M9", 268.164, 121.0], ["M9", 268.164, 125.0], ["M9", 268.164, 129.0], ["M9", 268.164, 133.0],
  ["M9", 332.964, 117.0], ["M9", 332.964, 121.0], ["M9", 332.964, 125.0], ["M9", 332.964, 129.0], ["M9", 332.964, 133.0], ["M9", 322.164, 117.0],
  ["M9", 322.164, 121.0], ["M9", 322.164, 125.0], ["M9", 322.164, 129.0], ["M9", 322.164, 133.0], ["M9", 376.164, 117.0], ["M9", 376.164, 121.0],
  ["M9", 376.164, 125.0], ["M9", 376.164, 129.0], ["M9", 376.164, 133.0], ["M9", 30.564, 167.0], ["M9", 30.564, 171.0], ["M9", 30.564, 175.0],
  ["M9", 30.564, 179.0], ["M9", 30.564, 183.0], ["M9", 19.764, 167.0], ["M9", 19.764, 171.0], ["M9", 19.764, 175.0], ["M9", 19.764, 179.0],
  ["M9", 19.764, 183.0], ["M9", 73.764, 167.0], ["M9", 73.764, 171.0], ["M9", 73.764, 175.0], ["M9", 73.764, 179.0], ["M9", 73.764, 183.0],
  ["M9", 127.764, 167.0], ["M9", 127.764, 171.0], ["M9", 127.764, 175.0], ["M9", 127.764, 179.0], ["M9", 127.764, 183.0], ["M9", 116.964, 167.0],
  ["M9", 116.964, 171.0], ["M9", 116.964, 175.0], ["M9", 116.964, 179.0], ["M9", 116.964, 183.0], ["M9", 181.764, 167.0], ["M9", 181.764, 171.0],
  ["M9", 181.764, 175.0], ["M9", 181.764, 179.0], ["M9", 181.764, 183.0], ["M9", 170.964, 167.0], ["M9", 170.964, 171.0], ["M9", 170.964, 175.0],
  ["M9", 170.964, 179.0], ["M9", 170.964, 183.0], ["M9", 224.964, 167.0], ["M9", 224.964, 171.0], ["M9", 224.964, 175.0], ["M9", 224.964, 179.0],
  ["M9", 224.964, 183.0], ["M9", 278.964, 167.0], ["M9", 278.964, 171.0], ["M9", 278.964, 175.0], ["M9", 278.964, 179.0], ["M9", 278.964, 183.0],
  ["M9", 268.164, 167.0], ["M9", 268.164, 171.0], ["M9", 268.164, 175.0], ["M9", 268.164, 179.0], ["M9", 268.164, 183.0], ["M9", 332.964, 167.0],
  ["M9", 332.964, 171.0], ["M9", 332.964, 175.0], ["M9", 332.964, 179.0], ["M9", 332.964, 183.0], ["M9", 322.164, 167.0], ["M9", 322.164, 171.0],
  ["M9", 322.164, 175.0], ["M9", 322.164, 179.0], ["M9", 322.164, 183.0], ["M9", 376.164, 167.0], ["M9", 376.164, 171.0], ["M9", 376.164, 175.0],
  ["M9", 376.164, 179.0], ["M9", 376.164, 183.0], ["M9", 30.564, 217.0], ["M9", 30.564, 221.0], ["M9", 30.564, 225.0], ["M9", 30.564, 229.0],
  ["M9", 30.564, 233.0], ["M9", 19.764, 217.0], ["M9", 19.764, 221.0], ["M9", 19.764, 225.0], ["M9", 19.764, 229.0], ["M9", 19.764, 233.0],
  ["M9", 73.764, 217.0], ["M9", 73.764, 221.0], ["M9", 73.764, 225.0], ["M9", 73.764, 229.0], ["M9", 73.764, 233.0], ["M9", 127.764, 217.0],
  ["M9", 127.764, 221.0], ["M9", 127.764, 225.0], ["M9", 127.764, 229.0], ["M9", 127.764, 233.0], ["M9", 116.964, 217.0], ["M9", 116.964, 221.0],
  ["M9", 116.964, 225.0], ["M9", 116.964, 229.0], ["M9", 116.964, 233.0], ["M9", 181.764, 217.0], ["M9", 181.764, 221.0], ["M9", 181.764, 225.0],
  ["M9", 181.764, 229.0], ["M9", 181.764, 233.0], ["M9", 170.964, 217.0], ["M9", 170.964, 221.0], ["M9", 170.964, 225.0], ["M9", 170.964, 229.0],
  ["M9", 170.964, 233.0], ["M9", 224.964, 217.0], ["M9", 224.964, 221.0], ["M9", 224.964, 225.0], ["M9", 224.964, 229.0], ["M9", 224.964, 233.0],
  ["M9", 278.964, 217.0], ["M9", 278.964, 221.0], ["M9", 278.964, 225.0], ["M9", 278.964, 229.0], ["M9", 278.964, 233.0], ["M9", 268.164, 217.0],
  ["M9", 268.164, 221.0], ["M9", 268.164, 225.0], ["M9", 268.164, 229.0], ["M9", 268.164, 233.0], ["M9", 332.964, 217.0], ["M9", 332.964, 221.0],
  ["M9", 332.964, 225.0], ["M9", 332.964, 229.0], ["M9", 332.964, 233.0], ["M9", 322.164, 217.0], ["M9", 322.164, 221.0], ["M9", 322.164, 225.0],
  ["M9", 322.164, 229.0], ["M9", 322.164, 233.0], ["M9", 376.164, 217.0], ["M9", 376.164, 221.0], ["M9", 376.164, 225.0], ["M9", 376.164, 229.0],
  ["M9", 376.164, 233.0], ["M9", 30.564, 267.0], ["M9", 30.564, 271.0], ["M9", 30.564, 275.0], ["M9", 30.564, 279.0], ["M9", 30.564, 283.0],
  ["M9", 19.764, 267.0], ["M9", 19.764, 271.0], ["M9", 19.764, 275.0], ["M9", 19.764, 279.0], ["M9", 19.764, 283.0], ["M9", 73.764, 267.0],
  ["M9", 73.764, 271.0], ["M9", 73.764, 275.0], ["M9", 73.764, 279.0], ["M9", 73.764, 283.0], ["M9", 127.764, 267.0], ["M9", 127.764, 271.0],
  ["M9", 127.764, 275.0], ["M9", 127.764, 279.0], ["M9", 127.764, 283.0], ["M9", 116.964, 267.0], ["M9", 116.964, 271.0], ["M9", 116.964, 275.0],
  ["M9", 116.964, 279.0], ["M9", 116.964, 283.0], ["M9", 181.764, 267.0], ["M9", 181.764, 271.0], ["M9", 181.764, 275.0], ["M9", 181.764, 279.0],
  ["M9", 181.764, 283.0], ["M9", 170.964, 267.0], ["M9", 170.964, 271.0], ["M9", 170.964, 275.0], ["M9", 170.964, 279.0], ["M9", 170.964, 283.0],
  ["M9", 224.964, 267.0], ["M9", 224.964, 271.0], ["M9", 224.964, 275.0], ["M9", 224.964, 279.0], ["M9", 224.964, 283.0], ["M9", 278.964, 267.0],
  ["M9", 278.964, 271.0], ["M9", 278.964, 275.0], ["M9", 278.964, 279.0], ["M9", 278.964, 283.0], ["M9", 268.164, 267.0], ["M9", 268.164, 271.0],
  ["M9", 268.164, 275.0], ["M9", 268.164, 279.0], ["M9", 268.164, 283.0], ["M9", 332.964, 267.0], ["M9", 332.964, 271.0], ["M9", 332.964, 275.0],
  ["M9", 332.964, 279.0], ["M9", 332.964, 283.0], ["M9", 322.164, 267.0], ["M9", 322.164, 271.0], ["M9", 322.164, 275.0], ["M9", 322.164, 279.0],
  ["M9", 322.164, 283.0], ["M9", 376.164, 267.0], ["M9", 376.164, 271.0], ["M9", 376.164, 275.0], ["M9", 376.164, 279.0], ["M9", 376.164, 283.0],
  ["M9", 30.564, 317.0], ["M9", 30.564, 321.0], ["M9", 30.564, 325.0], ["M9", 30.564, 329.0], ["M9", 30.564, 333.0], ["M9", 19.764, 317.0],
  ["M9", 19.764, 321.0], ["M9", 19.764, 325.0], ["M9", 19.764, 329.0], ["M9", 19.764, 333.0], ["M9", 73.764, 317.0], ["M9", 73.764, 321.0],
  ["M9", 73.764, 325.0], ["M9", 73.764, 329.0], ["M9", 73.764, 333.0], ["M9", 127.764, 317.0], ["M9", 127.764, 321.0], ["M9", 127.764, 325.0],
  ["M9", 127.764, 329.0], ["M9", 127.764, 333.0], ["M9", 116.964, 317.0], ["M9", 116.964, 321.0], ["M9", 116.964, 325.0], ["M9", 116.964, 329.0],
  ["M9", 116.964, 333.0], ["M9", 181.764, 317.0], ["M9", 181.764, 321.0], ["M9", 181.764, 325.0], ["M9", 181.764, 329.0], ["M9", 181.764, 333.0],
  ["M9", 170.964, 317.0], ["M9", 170.964, 321.0], ["M9", 170.964, 325.0], ["M9", 170.964, 329.0], ["M9", 170.964, 333.0], ["M9", 224.964, 317.0],
  ["M9", 224.964, 321.0], ["M9", 224.964, 325.0], ["M9", 224.964, 329.0], ["M9", 224.964, 333.0], ["M9", 278.964, 317.0], ["M9", 278.964, 321.0],
  ["M9", 278.964, 325.0], ["M9", 278.964, 329.0], ["M9", 278.964, 333.0], ["M9", 268.164, 317.0], ["M9", 268.164, 321.0], ["M9", 268.164, 325.0],
  ["M9", 268.164, 329.0], ["M9", 268.164, 333.0], ["M9", 332.964, 317.0], ["M9", 332.964, 321.0], ["M9", 332.964, 325.0], ["M9", 332.964, 329.0],
  ["M9", 332.964, 333.0], ["M9", 322.164, 317.0], ["M9", 322.164, 321.0], ["M9", 322.164, 325.0], ["M9", 322.164, 329.0], ["M9", 322.164, 333.0],
  ["M9", 376.164, 317.0], ["M9", 376.164, 321.0], ["M9", 376.164, 325.0], ["M9", 376.164, 329.0], ["M9", 376.164, 333.0], ["M9", 30.564, 367.0],
  ["M9", 30.564, 371.0], ["M9", 30.564, 375.0], ["M9", 30.564, 379.0], ["M9", 30.564, 383.0], ["M9", 19.764, 367.0], ["M9", 19.764, 371.0],
  ["M9", 19.764, 375.0], ["M9", 19.764, 379.0], ["M9", 19.764, 383.0], ["M9", 73.764, 367.0], ["M9", 73.764, 371.0], ["M9", 73.764, 375.0],
  ["M9", 73.764, 379.0], ["M9", 73.764, 383.0], ["M9", 127.764, 367.0], ["M9", 127.764, 371.0], ["M9", 127.764, 375.0], ["M9", 127.764, 379.0],
  ["M9", 127.764, 383.0], ["M9", 116.964, 367.0], ["M9", 116.964, 371.0], ["M9", 116.964, 375.0], ["M9", 116.964, 379.0], ["M9", 116.964, 383.0],
  ["M9", 181.764, 367.0], ["M9", 181.764, 371.0], ["M9", 181.764, 375.0], ["M9", 181.764, 379.0], ["M9", 181.764, 383.0], ["M9", 170.964, 367.0],
  ["M9", 170.964, 371.0], ["M9", 170.964, 375.0], ["M9", 170.964, 379.0], ["M9", 170.964, 383.0], ["M9", 224.964, 367.0], ["M9", 224.964, 371.0],
  ["M9", 224.964, 375.0], ["M9", 224.964, 379.0], ["M9", 224.964, 383.0], ["M9", 278.964, 367.0], ["M9", 278.964, 371.0], ["M9", 278.964, 375.0],
  ["M9", 278.964, 379.0], ["M9", 278.964, 383.0], ["M9", 268.164, 367.0], ["M9", 268.164, 371.0], ["M9", 268.164, 375.0], ["M9", 268.164, 379.0],
  ["M9", 268.164, 383.0], ["M9", 332.964, 367.0], ["M9", 332.964, 371.0], ["M9", 332.964, 375.0], ["M9", 332.964, 379.0], ["M9", 332.964, 383.0],
  ["M9", 322.164, 367.0], ["M9", 322.164, 371.0], ["M9", 322.164, 375.0], ["M9", 322.164, 379.0], ["M9", 322.164, 383.0], ["M9", 376.164, 367.0],
  ["M9", 376.164, 371.0], ["M9", 376.164, 375.0], ["M9", 376.164, 379.0], ["M9", 376.164, 383.0], ["M9", 30.564, 417.0], ["M9", 30.564, 421.0],
  ["M9", 30.564, 425.0], ["M9", 30.564, 429.0], ["M9", 30.564, 433.0], ["M9", 19.764, 417.0], ["M9", 19.764, 421.0], ["M9", 19.764, 425.0],
  ["M9", 19.764, 429.0], ["M9", 19.764, 433.0], ["M9", 73.764, 417.0], ["M9", 73.764, 421.0], ["M9", 73.764, 425.0], ["M9", 73.764, 429.0],
  ["M9", 73.764, 433.0], ["M9", 127.764, 417.0], ["M9", 127.764, 421.0], ["M9", 127.764, 425.0], ["M9", 127.764, 429.0], ["M9", 127.764, 433.0],
  ["M9", 116.964, 417.0], ["M9", 116.964, 421.0], ["M9", 116.964, 425.0], ["M9", 116.964, 429.0], ["M9", 116.964, 433.0], ["M9", 181.764, 417.0],
  ["M9", 181.764, 421.0], ["M9", 181.764, 425.0], ["M9", 181.764, 429.0], ["M9", 181.764, 433.0], ["M9", 170.964, 417.0], ["M9", 170.964, 421.0],
  ["M9", 170.964, 425.0], ["M9", 170.964, 429.0], ["M9", 170.964, 433.0], ["M9", 224.964, 417.0], ["M9", 224.964, 421.0], ["M9", 224.964, 425.0],
  ["M9", 224.964, 429.0], ["M9", 224.964, 433.0], ["M9", 278.964, 417.0], ["M9", 278.964, 421.0], ["M9", 278.964, 425.0], ["M9", 278.964, 429.0],
  ["M9", 278.964, 433.0], ["M9", 268.164, 417.0], ["M9", 268.164, 421.0], ["M9", 268.164, 425.0], ["M9", 268.164, 429.0], ["M9", 268.164, 433.0],
  ["M9", 332.964, 417.0], ["M9", 332.964, 421.0], ["M9", 332.964, 425.0], ["M9", 332.964, 429.0], ["M9", 332.964, 433.0], ["M9", 322.164, 417.0],
  ["M9", 322.164, 421.0], ["M9", 322.164, 425.0], ["M9", 322.164, 429.0], ["M9", 322.164, 433.0], ["M9", 376.164, 417.0], ["M9", 376.164, 421.0],
  ["M9", 376.164, 425.0], ["M9", 376.164, 429.0], ["M9", 376.164, 433.0], ["M9", 30.564, 467.0], ["M9", 30.564, 471.0], ["M9", 30.564, 475.0],
  ["M9", 30.564, 479.0], ["M9", 30.564, 483.0], ["M9", 19.764, 467.0], ["M9", 19.764, 471.0], ["M9", 19.764, 475.0], ["M9", 19.764, 479.0],
  ["M9", 19.764, 483.0], ["M9", 73.764, 467.0], ["M9", 73.764, 471.0], ["M9", 73.764, 475.0], ["M9", 73.764, 479.0], ["M9", 73.764, 483.0],
  ["M9", 127.764, 467.0], ["M9", 127.764, 471.0], ["M9", 127.764, 475.0], ["M9", 127.764, 479.0], ["M9", 127.764, 483.0], ["M9", 116.964, 467.0],
  ["M9", 116.964, 471.0], ["M9", 116.964, 475.0], ["M9", 116.964, 479.0], ["M9", 116.964, 483.0], ["M9", 181.764, 467.0], ["M9", 181.764, 471.0],
  ["M9", 181.764, 475.0], ["M9", 181.764, 479.0], ["M9", 181.764, 483.0], ["M9", 170.964, 467.0], ["M9", 170.964, 471.0], ["M9", 170.964, 475.0],
  ["M9", 170.964, 479.0], ["M9", 170.964, 483.0], ["M9", 224.964, 467.0], ["M9", 224.964, 471.0], ["M9", 224.964, 475.0], ["M9", 224.964, 479.0],
  ["M9", 224.964, 483.0], ["M9", 278.964, 467.0], ["M9", 278.964, 471.0], ["M9", 278.964, 475.0], ["M9", 278.964, 479.0], ["M9", 278.964, 483.0],
  ["M9", 268.164, 467.0], ["M9", 268.164, 471.0], ["M9", 268.164, 475.0], ["M9", 268.164, 479.0], ["M9", 268.164, 483.0], ["M9", 332.964, 467.0],
  ["M9", 332.964, 471.0], ["M9", 332.964, 475.0], ["M9", 332.964, 479.0], ["M9", 332.964, 483.0], ["M9", 322.164, 467.0], ["M9", 322.164, 471.0],
  ["M9", 322.164, 475.0], ["M9", 322.164, 479.0], ["M9", 322.164, 483.0], ["M9", 376.164, 467.0], ["M9", 376.164, 471.0], ["M9", 376.164, 475.0],
  ["M9", 376.164, 479.0], ["M9", 376.164, 483.0],
]
sources.VSS = [
  ["M9", 57.564, 42.0], ["M9", 57.564, 46.0], ["M9", 57.564, 50.0], ["M9", 57.564, 54.0], ["M9", 57.564, 58.0], ["M9", 46.764, 42.0],
  ["M9", 46.764, 46.0], ["M9", 46.764, 50.0], ["M9", 46.764, 54.0], ["M9", 46.764, 58.0], ["M9", 100.764, 42.0], ["M9", 100.764, 46.0],
  ["M9", 100.764, 50.0], ["M9", 100.764, 54.0], ["M9", 100.764, 58.0], ["M9", 154.764, 42.0], ["M9", 154.764, 46.0], ["M9", 154.764, 50.0],
  ["M9", 154.764, 54.0], ["M9", 154.764, 58.0], ["M9", 143.964, 42.0], ["M9", 143.964, 46.0], ["M9", 143.964, 50.0], ["M9", 143.964, 54.0],
  ["M9", 143.964, 58.0], ["M9", 208.764, 42.0], ["M9", 208.764, 46.0], ["M9", 208.764, 50.0], ["M9", 208.764, 54.0], ["M9", 208.764, 58.0],
  ["M9", 197.964, 42.0], ["M9", 197.964, 46.0], ["M9", 197.964, 50.0], ["M9", 197.964, 54.0], ["M9", 197.964, 58.0], ["M9", 251.964, 42.0],
  ["M9", 251.964, 46.0], ["M9", 251.964, 50.0], ["M9", 251.964, 54.0], ["M9", 251.964, 58.0], ["M9", 305.964, 42.0], ["M9", 305.964, 46.0],
  ["M9", 305.964, 50.0], ["M9", 305.964, 54.0], ["M9", 305.964, 58.0], ["M9", 295.164, 42.0], ["M9", 295.164, 46.0], ["M9", 295.164, 50.0],
  ["M9", 295.164, 54.0], ["M9", 295.164, 58.0], ["M9", 349.164, 42.0], ["M9", 349.164, 46.0], ["M9", 349.164, 50.0], ["M9", 349.164, 54.0],
  ["M9", 349.164, 58.0], ["M9", 403.164, 42.0], ["M9", 403.164, 46.0], ["M9", 403.164, 50.0], ["M9", 403.164, 54.0], ["M9", 403.164, 58.0],
  ["M9", 392.364, 42.0], ["M9", 392.364, 46.0], ["M9", 392.364, 50.0], ["M9", 392.364, 54.0], ["M9", 392.364, 58.0], ["M9", 57.564, 92.0],
  ["M9", 57.564, 96.0], ["M9", 57.564, 100.0], ["M9", 57.564, 104.0], ["M9", 57.564, 108.0], ["M9", 46.764, 92.0], ["M9", 46.764, 96.0],
  ["M9", 46.764, 100.0], ["M9", 46.764, 104.0], ["M9", 46.764, 108.0], ["M9", 100.764, 92.0], ["M9", 100.764, 96.0], ["M9", 100.764, 100.0],
  ["M9", 100.764, 104.0], ["M9", 100.764, 108.0], ["M9", 154.764, 92.0], ["M9", 154.764, 96.0], ["M9", 154.764, 100.0], ["M9", 154.764, 104.0],
  ["M9", 154.764, 108.0], ["M9", 143.964, 92.0], ["M9", 143.964, 96.0], ["M9", 143.964, 100.0], ["M9", 143.964, 104.0], ["M9", 143.964, 108.0],
  ["M9", 208.764, 92.0], ["M9", 208.764, 96.0], ["M9", 208.764, 100.0], ["M9", 208.764, 104.0], ["M9", 208.764, 108.0], ["M9", 197.964, 92.0],
  ["M9", 197.964, 96.0], ["M9", 197.964, 100.0], ["M9", 197.964, 104.0], ["M9", 197.964, 108.0], ["M9", 251.964, 92.0], ["M9", 251.964, 96.0],
  ["M9", 251.964, 100.0], ["M9", 251.964, 104.0], ["M9", 251.964, 108.0], ["M9", 305.964, 92.0], ["M9", 305.964, 96.0], ["M9", 305.964, 100.0],
  ["M9", 305.964, 104.0], ["M9", 305.964, 108.0], ["M9", 295.164, 92.0], ["M9", 295.164, 96.0], ["M9", 295.164, 100.0], ["M9", 295.164, 104.0],
  ["M9", 295.164, 108.0], ["M9", 349.164, 92.0], ["M9", 349.164, 96.0], ["M9", 349.164, 100.0], ["M9", 349.164, 104.0], ["M9", 349.164, 108.0],
  ["M9", 403.164, 92.0], ["M9", 403.164, 96.0], ["M9", 403.164, 100.0], ["M9", 403.164, 104.0], ["M9", 403.164, 108.0], ["M9", 392.364, 92.0],
  ["M9", 392.364, 96.0], ["M9", 392.364, 100.0], ["M9", 392.364, 104.0], ["M9", 392.364, 108.0], ["M9", 57.564, 142.0], ["M9", 57.564, 146.0],
  ["M9", 57.564, 150.0], ["M9", 57.564, 154.0], ["M9", 57.564, 158.0], ["M9", 46.764, 142.0], ["M9", 46.764, 146.0], ["M9", 46.764, 150.0],
  ["M9", 46.764, 154.0], ["M9", 46.764, 158.0], ["M9", 100.764, 142.0], ["M9", 100.764, 146.0], ["M9", 100.764, 150.0], ["M9", 100.764, 154.0],
  ["M9", 100.764, 158.0], ["M9", 154.764, 142.0], ["M9", 154.764, 146.0], ["M9", 154.764, 150.0], ["M9", 154.764, 154.0], ["M9", 154.764, 158.0],
  ["M9", 143.964, 142.0], ["M9", 143.964, 146.0], ["M9", 143.964, 150.0], ["M9", 143.964, 154.0], ["M9", 143.964, 158.0], ["M9", 208.764, 142.0],
  ["M9", 208.764, 146.0], ["M9", 208.764, 150.0], ["M9", 208.764, 154.0], ["M9", 208.764, 158.0], ["M9", 197.964, 142.0], ["M9", 197.964, 146.0],
  ["M9", 197.964, 150.0], ["M9", 197.964, 154.0], ["M9", 197.964, 158.0], ["M9", 251.964, 142.0], ["M9", 251.964, 146.0], ["M9", 251.964, 150.0],
  ["M9", 251.964, 154.0], ["M9", 251.964, 158.0], ["M9", 305.964, 142.0], ["M9", 305.964, 146.0], ["M9", 305.964, 150.0], ["M9", 305.964, 154.0],
  ["M9", 305.964, 158.0], ["M9", 295.164, 142.0], ["M9", 295.164, 146.0], ["M9", 295.164, 150.0], ["M9", 295.164, 154.0], ["M9", 295.164, 158.0],
  ["M9", 349.164, 142.0], ["M9", 349.164, 146.0], ["M9", 349.164, 150.0], ["M9", 349.164, 154.0], ["M9", 349.164, 158.0], ["M9", 403.164, 142.0],
  ["M9", 403.164, 146.0], ["M9", 403.164, 150.0], ["M9", 403.164, 154.0], ["M9", 403.164, 158.0], ["M9", 392.364, 142.0], ["M9", 392.364, 146.0],
  ["M9", 392.364, 150.0], ["M9", 392.364, 154.0], ["M9", 392.364, 158.0], ["M9", 57.564, 192.0], ["M9", 57.564, 196.0], ["M9", 57.564, 200.0],
  ["M9", 57.564, 204.0], ["M9", 57.564, 208.0], ["M9", 46.764, 192.0], ["M9", 46.764, 196.0], ["M9", 46.764, 200.0], ["M9", 46.764, 204.0],
  ["M9", 46.764, 208.0], ["M9", 100.764, 192.0], ["M9", 100.764, 196.0], ["M9", 100.764, 200.0], ["M9", 100.764, 204.0], ["M9", 100.764, 208.0],
  ["M9", 154.764, 192.0], ["M9", 154.764, 196.0], ["M9", 154.764, 200.0], ["M9", 154.764, 204.0], ["M9", 154.764, 208.0], ["M9", 143.964, 192.0],
  ["M9", 143.964, 196.0], ["M9", 143.964, 200.0], ["M9", 143.964, 204.0], ["M9", 143.964, 208.0], ["M9", 208.764, 192.0], ["M9", 208.764, 196.0],
  ["M9", 208.764, 200.0], ["M9", 208.764, 204.0], ["M9", 208.764, 208.0], ["M9", 197.964, 192.0], ["M9", 197.964, 196.0], ["M9", 197.964, 200.0],
  ["M9", 197.964, 204.0], ["M9", 197.964, 208.0], ["M9", 251.964, 192.0], ["M9", 251.964, 196.0], ["M9", 251.964, 200.0], ["M9", 251.964, 204.0],
  ["M9", 251.964, 208.0], ["M9", 305.964, 192.0], ["M9", 305.964, 196.0], ["M9", 305.964, 200.0], ["M9", 305.964, 204.0], ["M9", 305.964, 208.0],
  ["M9", 295.164, 192.0], ["M9", 295.164, 196.0], ["M9", 295.164, 200.0], ["M9", 295.164, 204.0], ["M9", 295.164, 208.0], ["M9", 349.164, 192.0],
  ["M9", 349.164, 196.0], ["M9", 349.164, 200.0], ["M9", 349.164, 204.0], ["M9", 349.164, 208.0], ["M9", 403.164, 192.0], ["M9", 403.164, 196.0],
  ["M9", 403.164, 200.0], ["M9", 403.164, 204.0], ["M9", 403.164, 208.0], ["M9", 392.364, 192.0], ["M9", 392.364, 196.0], ["M9", 392.364, 200.0],
  ["M9", 392.364, 204.0], ["M9", 392.364, 208.0], ["M9", 57.564, 242.0], ["M9", 57.564, 246.0], ["M9", 57.564, 250.0], ["M9", 57.564, 254.0],
  ["M9", 57.564, 258.0], ["M9", 46.764, 242.0], ["M9", 46.764, 246.0], ["M9", 46.764, 250.0], ["M9", 46.764, 254.0], ["M9", 46.764, 258.0],
  ["M9", 100.764, 242.0], ["M9", 100.764, 246.0], ["M9", 100.764, 250.0], ["M9", 100.764, 254.0], ["M9", 100.764, 258.0], ["M9", 154.764, 242.0],
  ["M9", 154.764, 246.0], ["M9", 154.764, 250.0], ["M9", 154.764, 254.0], ["M9", 154.764, 258.0], ["M9", 143.964, 242.0], ["M9", 143.964, 246.0],
  ["M9", 143.964, 250.0], ["M9", 143.964, 254.0], ["M9", 143.964, 258.0], ["M9", 208.764, 242.0], ["M9", 208.764, 246.0], ["M9", 208.764, 250.0],
  ["M9", 208.764, 254.0], ["M9", 208.764, 258.0], ["M9", 197.964, 242.0], ["M9", 197.964, 246.0], ["M9", 197.964, 250.0], ["M9", 197.964, 254.0],
  ["M9", 197.964, 258.0], ["M9", 251.964, 242.0], ["M9", 251.964, 246.0], ["M9", 251.964, 250.0], ["M9", 251.964, 254.0], ["M9", 251.964, 258.0],
  ["M9", 305.964, 242.0], ["M9", 305.964, 246.0], ["M9", 305.964, 250.0], ["M9", 305.964, 254.0], ["M9", 305.964, 258.0], ["M9", 295.164, 242.0],
  ["M9", 295.164, 246.0], ["M9", 295.164, 250.0], ["M9", 295.164, 254.0], ["M9", 295.164, 258.0], ["M9", 349.164, 242.0], ["M9", 349.164, 246.0],
  ["M9", 349.164, 250.0], ["M9", 349.164, 254.0], ["M9", 349.164, 258.0], ["M9", 403.164, 242.0], ["M9", 403.164, 246.0], ["M9", 403.164, 250.0],
  ["M9", 403.164, 254.0], ["M9", 403.164, 258.0], ["M9", 392.364, 242.0], ["M9", 392.364, 246.0], ["M9", 392.364, 250.0], ["M9", 392.364, 254.0],
  ["M9", 392.364, 258.0], ["M9", 57.564, 292.0], ["M9", 57.564, 296.0], ["M9", 57.564, 300.0], ["M9", 57.564, 304.0], ["M9", 57.564, 308.0],
  ["M9", 46.764, 292.0], ["M9", 46.764, 296.0], ["M9", 46.764, 300.0], ["M9", 46.764, 304.0], ["M9", 46.764, 308.0], ["M9", 100.764, 292.0],
  ["M9", 100.764, 296.0], ["M9", 100.764, 300.0], ["M9", 100.764, 304.0], ["M9", 100.764, 308.0], ["M9", 154.764, 292.0], ["M9", 154.764, 296.0],
  ["M9", 154.764, 300.0], ["M9", 154.764, 304.0], ["M9", 154.764, 308.0], ["M9", 143.964, 292.0], ["M9", 143.964, 296.0], ["M9", 143.964, 300.0],
  ["M9", 143.964, 304.0], ["M9", 143.964, 308.0], ["M9", 208.764, 292.0], ["M9", 208.764, 296.0], ["M9", 208.764, 300.0], ["M9", 208.764, 304.0],
  ["M9", 208.764, 308.0], ["M9", 197.964, 292.0], ["M9", 197.964, 296.0], ["M9", 197.964, 300.0], ["M9", 197.964, 304.0], ["M9", 197.964, 308.0],
  ["M9", 251.964, 292.0], ["M9", 251.964, 296.0], ["M9", 251.964, 300.0], ["M9", 251.964, 304.0], ["M9", 251.964, 308.0], ["M9", 305.964, 292.0],
  ["M9", 305.964, 296.0], ["M9", 305.964, 300.0], ["M9", 305.964, 304.0], ["M9", 305.964, 308.0], ["M9", 295.164, 292.0], ["M9", 295.164, 296.0],
  ["M9", 295.164, 300.0], ["M9", 295.164, 304.0], ["M9", 295.164, 308.0], ["M9", 349.164, 292.0], ["M9", 349.164, 296.0], ["M9", 349.164, 300.0],
  ["M9", 349.164, 304.0], ["M9", 349.164, 308.0], ["M9", 403.164, 292.0], ["M9", 403.164, 296.0], ["M9", 403.164, 300.0], ["M9", 403.164, 304.0],
  ["M9", 403.164, 308.0], ["M9", 392.364, 292.0], ["M9", 392.364, 296.0], ["M9", 392.364, 300.0], ["M9", 392.364, 304.0], ["M9", 392.364, 308.0],
  ["M9", 57.564, 342.0], ["M9", 57.564, 346.0], ["M9", 57.564, 350.0], ["M9", 57.564, 354.0], ["M9", 57.564, 358.0], ["M9", 46.764, 342.0],
  ["M9", 46.764, 346.0], ["M9", 46.764, 350.0], ["M9", 46.764, 354.0], ["M9", 46.764, 358.0], ["M9", 100.764, 342.0], ["M9", 100.764, 346.0],
  ["M9", 100.764, 350.0], ["M9", 100.764, 354.0], ["M9", 100.764, 358.0], ["M9", 154.764, 342.0], ["M9", 154.764, 346.0], ["M9", 154.764, 350.0],
  ["M9", 154.764, 354.0], ["M9", 154.764, 358.0], ["M9", 143.964, 342.0], ["M9", 143.964, 346.0], ["M9", 143.964, 350.0], ["M9", 143.964, 354.0],
  ["M9", 143.964, 358.0], ["M9", 208.764, 342.0], ["M9", 208.764, 346.0], ["M9", 208.764, 350.0], ["M9", 208.764, 354.0], ["M9", 208.764, 358.0],
  ["M9", 197.964, 342.0], ["M9", 197.964, 346.0], ["M9", 197.964, 350.0], ["M9", 197.964, 354.0], ["M9", 197.964, 358.0], ["M9", 251.964, 342.0],
  ["M9", 251.964, 346.0], ["M9", 251.964, 350.0], ["M9", 251.964, 354.0], ["M9", 251.964, 358.0], ["M9", 305.964, 342.0], ["M9", 305.964, 346.0],
  ["M9", 305.964, 350.0], ["M9", 305.964, 354.0], ["M9", 305.964, 358.0], ["M9", 295.164, 342.0], ["M9", 295.164, 346.0], ["M9", 295.164, 350.0],
  ["M9", 295.164, 354.0], ["M9", 295.164, 358.0], ["M9", 349.164, 342.0], ["M9", 349.164, 346.0], ["M9", 349.164, 350.0], ["M9", 349.164, 354.0],
  ["M9", 349.164, 358.0], ["M9", 403.164, 342.0], ["M9", 403.164, 346.0], ["M9", 403.164, 350.0], ["M9", 403.164, 354.0], ["M9", 403.164, 358.0],
  ["M9", 392.364, 342.0], ["M9", 392.364, 346.0], ["M9", 392.364, 350.0], ["M9", 392.364, 354.0], ["M9", 392.364, 358.0], ["M9", 57.564, 392.0],
  ["M9", 57.564, 396.0], ["M9", 57.564, 400.0], ["M9", 57.564, 404.0], ["M9", 57.564, 408.0], ["M9", 46.764, 392.0], ["M9", 46.764, 396.0],
  ["M9", 46.764, 400.0], ["M9", 46.764, 404.0], ["M9", 46.764, 408.0], ["M9", 100.764, 392.0], ["M9", 100.764, 396.0], ["M9", 100.764, 400.0],
  ["M9", 100.764, 404.0], ["M9", 100.764, 408.0], ["M9", 154.764, 392.0], ["M9", 154.764, 396.0], ["M9", 154.764, 400.0], ["M9", 154.764, 404.0],
  ["M9", 154.764, 408.0], ["M9", 143.964, 392.0], ["M9", 143.964, 396.0], ["M9", 143.964, 400.0], ["M9", 143.964, 404.0], ["M9", 143.964, 408.0],
  ["M9", 208.764, 392.0], ["M9", 208.764, 396.0], ["M9", 208.764, 400.0], ["M9", 208.764, 404.0], ["M9", 208.764, 408.0], ["M9", 197.964, 392.0],
  ["M9", 197.964, 396.0], ["M9", 197.964, 400.0], ["M9", 197.964, 404.0], ["M9", 197.964, 408.0], ["M9", 251.964, 392.0], ["M9", 251.964, 396.0],
  ["M9", 251.964, 400.0], ["M9", 251.964, 404.0], ["M9", 251.964, 408.0], ["M9", 305.964, 392.0], ["M9", 305.964, 396.0], ["M9", 305.964, 400.0],
  ["M9", 305.964, 404.0], ["M9", 305.964, 408.0], ["M9", 295.164, 392.0], ["M9", 295.164, 396.0], ["M9", 295.164, 400.0], ["M9", 295.164, 404.0],
  ["M9", 295.164, 408.0], ["M9", 349.164, 392.0], ["M9", 349.164, 396.0], ["M9", 349.164, 400.0], ["M9", 349.164, 404.0], ["M9", 349.164, 408.0],
  ["M9", 403.164, 392.0], ["M9", 403.164, 396.0], ["M9", 403.164, 400.0], ["M9", 403.164, 404.0], ["M9", 403.164, 408.0], ["M9", 392.364, 392.0],
  ["M9", 392.364, 396.0], ["M9", 392.364, 400.0], ["M9", 392.364, 404.0], ["M9", 392.364, 408.0], ["M9", 57.564, 442.0], ["M9", 57.564, 446.0],
  ["M9", 57.564, 450.0], ["M9", 57.564, 454.0], ["M9", 57.564, 458.0], ["M9", 46.764, 442.0], ["M9", 46.764, 446.0], ["M9", 46.764, 450.0],
  ["M9", 46.764, 454.0], ["M9", 46.764, 458.0], ["M9", 100.764, 442.0], ["M9", 100.764, 446.0], ["M9", 100.764, 450.0], ["M9", 100.764, 454.0],
  ["M9", 100.764, 458.0], ["M9", 154.764, 442.0], ["M9", 154.764, 446.0], ["M9", 154.764, 450.0], ["M9", 154.764, 454.0], ["M9", 154.764, 458.0],
  ["M9", 143.964, 442.0], ["M9", 143.964, 446.0], ["M9", 143.964, 450.0], ["M9", 143.964, 454.0], ["M9", 143.964, 458.0], ["M9", 208.764, 442.0],
  ["M9", 208.764, 446.0], ["M9", 208.764, 450.0], ["M9", 208.764, 454.0], ["M9", 208.764, 458.0], ["M9", 197.964, 442.0], ["M9", 197.964, 446.0],
  ["M9", 197.964, 450.0], ["M9", 197.964, 454.0], ["M9", 197.964, 458.0], ["M9", 251.964, 442.0], ["M9", 251.964, 446.0], ["M9", 251.964, 450.0],
  ["M9", 251.964, 454.0], ["M9", 251.964, 458.0], ["M9", 305.964, 442.0], ["M9", 305.964, 446.0], ["M9", 305.964, 450.0], ["M9", 305.964, 454.0],
  ["M9", 305.964, 458.0], ["M9", 295.164, 442.0], ["M9", 295.164, 446.0], ["M9", 295.164, 450.0], ["M9", 295.164, 454.0], ["M9", 295.164, 458.0],
  ["M9", 349.164, 442.0], ["M9", 349.164, 446.0], ["M9", 349.164, 450.0], ["M9", 349.164, 454.0], ["M9", 349.164, 458.0], ["M9", 403.164, 442.0],
  ["M9", 403.164, 446.0], ["M9", 403.164, 450.0], ["M9", 403.164, 454.0], ["M9", 403.164, 458.0], ["M9", 392.364, 442.0], ["M9", 392.364, 446.0],
  ["M9", 392.364, 450.0], ["M9", 392.364, 454.0], ["M9", 392.364, 458.0],
]
