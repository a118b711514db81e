#!/usr/bin/env bash
# =============================================================================
# ci_tile_flow.sh
# Tile flow through global placement, with its checks
# =============================================================================

# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply, in every mode.

set -euo pipefail
cd "$(dirname "$0")/.."

work="${TILE_WORK:-$PWD/build/ci_tile_flow}"
cores="${NUM_CORES:-8}"
rm -rf "$work"

# Synthesis, floorplan, scan and global placement
make -f flow/vep_tile/tile.mk TILE_WORK="$work" NUM_CORES="$cores" tile-global-place

# Checks by mode
for sdc in flow/sdc/vep_tile_func.sdc flow/sdc/vep_tile_scan_shift.sdc; do
  make -f flow/vep_tile/tile.mk TILE_WORK="$work" NUM_CORES="$cores" tile-check \
    CHECK_ODB=3_3_place_gp.odb CHECK_SDC="$PWD/$sdc"
done

echo "ci_tile_flow: pass"
