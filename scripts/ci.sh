#!/usr/bin/env bash
# =============================================================================
# ci.sh : checks run on every landing
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
root=$PWD

# Reference model and generated cases
python3 -m unittest model/test_vep_model.py
python3 model/vep_cases.py >"$out/cases.log"
git diff --exit-code --stat -- tests/cases

# Function of each level: lock, design, bench, coverage and mutants
top_function() {
    signoff run signoff/gunma_vep.toml --only lock,design,bench,coverage,mutants --out "$out/top_function"
}

tile_function() {
    signoff run signoff/vep_tile.toml --only lock,design,bench,coverage,mutants --out "$out/tile_function"
}

# Twelve-tile build on its own cases, and on one broken expected beat
twelve_tiles() {
    scripts/bench12.sh
    scripts/bench12.sh --bad
}

# Result-slice valid bits against the bench's own check, and on broken tiles
slice_valid() {
    scripts/slice_valid_check.sh
}

# Tile flow through global placement, its checks and its views, then the
# same for the top on those views, and the early checks of both levels
flow_lane() {
    TILE_WORK="$root/$out/tile_flow" NUM_CORES=6 scripts/ci_tile_flow.sh
    placed="$root/$out/tile_flow/results/asap7/vep_tile/base/3_3_place_gp.odb"
    signoff run signoff/vep_tile.toml --early "$placed" --out "$out/tile_early"
    openroad -python scripts/check_floorplan.py tile "$placed" flow/vep_tile/config.mk

    # The same check must fail on the unplaced, unstitched floorplan.
    unstitched="$root/$out/tile_flow/results/asap7/vep_tile/base/2_1_floorplan.odb"
    if openroad -python scripts/check_floorplan.py tile "$unstitched" flow/vep_tile/config.mk; then
        echo "check_floorplan passed an unstitched floorplan"
        exit 1
    fi

    # Scan shift and four-state reset simulations of the stitched tile, each
    # seen to fail on a broken copy
    checks="$out/tile_checks"
    python3 scripts/scan_shift_sim.py tile "$placed" --work "$checks/scan" --jobs 2
    python3 scripts/reset_sim.py tile "$placed" --work "$checks/reset"
    python3 tests/cases/scan_break.py link "$checks/scan/vep_tile.v" "$checks/scan_link.v"
    if python3 scripts/scan_shift_sim.py tile "$checks/scan_link.v" --work "$checks/scan_link"; then
        echo "scan_shift_sim passed a broken chain"
        exit 1
    fi
    python3 tests/cases/reset_break.py "$checks/reset/vep_tile.v" "$checks/reset_cut.v" 'control/phase[0]' reset_n
    if python3 scripts/reset_sim.py tile "$checks/reset_cut.v" --work "$checks/reset_cut"; then
        echo "reset_sim passed a cut reset"
        exit 1
    fi

    views="$root/$out/tile_views"
    mkdir -p "$views"
    for view in "slow WC" "typ TC" "fast BC"; do
        set -- $view
        make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$root/flow/vep_tile/config.mk" \
            WORK_HOME="$root/$out/tile_views_work" FLOW_VARIANT=base NUM_CORES=2 \
            CORNERS= CORNER="$2" run RUN_SCRIPT="$root/scripts/views.tcl" \
            STAGE_ODB="$placed" VIEWS_DIR="$views" VIEW_NAME="$1" \
            FUNC_SDC_FILE="$root/flow/sdc/vep_tile_func.sdc" RUN_LOG_NAME_STEM="views_$1"
    done

    # The top through global placement on those views, its checks in both
    # modes and its floorplan, which must fail on planted faults. Placement
    # runs without its timing and routability passes, which take about 20
    # minutes here and move cells only.
    top=(-f flow/gunma_vep/top.mk TOP_BUILD="$root/$out/top_flow" TILE_VIEWS="$views" NUM_CORES=6
         GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0)
    make "${top[@]}" top-global-place
    for sdc in flow/sdc/gunma_vep_func.sdc flow/sdc/gunma_vep_scan_shift.sdc; do
        make "${top[@]}" top-flow-check CHECK_ODB=3_3_place_gp.odb CHECK_SDC="$root/$sdc"
    done
    top_placed="$root/$out/top_flow/results/asap7/gunma_vep/base/3_3_place_gp.odb"
    signoff run signoff/gunma_vep.toml --early "$top_placed" -D tile="$out/tile_views" --out "$out/top_early"
    openroad -python scripts/check_floorplan.py top "$top_placed" flow/gunma_vep/config.mk
    PLACED_ODB="$top_placed" BAD_ODB="$root/$out/top_flow/bad_floorplan.odb" \
        openroad -exit tests/cases/check_floorplan_bad.tcl
    if openroad -python scripts/check_floorplan.py top "$out/top_flow/bad_floorplan.odb" flow/gunma_vep/config.mk; then
        echo "check_floorplan passed a top with planted faults"
        exit 1
    fi
}

export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"

top_function >"$out/top_function.log" 2>&1 &
first=$!
tile_function >"$out/tile_function.log" 2>&1 &
second=$!
flow_lane >"$out/flow_lane.log" 2>&1 &
third=$!
twelve_tiles >"$out/twelve_tiles.log" 2>&1 &
fourth=$!
slice_valid >"$out/slice_valid.log" 2>&1 &
fifth=$!

status=0
for job in "$first:top_function" "$second:tile_function" "$third:flow_lane" "$fourth:twelve_tiles" "$fifth:slice_valid"; do
    if wait "${job%%:*}"; then
        echo "ci: ${job#*:} passed"
    else
        echo "ci: ${job#*:} FAILED"
        tail -n 40 "$out/${job#*:}.log"
        status=1
    fi
done

exit $status
