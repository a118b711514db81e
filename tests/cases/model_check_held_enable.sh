#!/usr/bin/env bash
# =============================================================================
# model_check_held_enable.sh
# View check on a view with scan enable held
# =============================================================================

# tests/cases/model_check_held_enable.sh LEVEL HANDOFF OUT [TILE_VIEWS]
# writes the slow view of LEVEL from its hand-off database with the func
# SDC's case analysis kept, and runs scripts/model_check.py on it. It exits 0
# only when the check fails and reports the missing scan enable arcs.

set -uo pipefail
cd "$(dirname "$0")/../.."

level=$1
handoff=$(realpath "$2")
out=$(realpath -m "$3")
tile_views=$(realpath -m "${4:-build/handoff/vep_tile}")
case $level in
    vep_tile)  extra=() ;;
    gunma_vep) extra=(TILE_VIEWS="$tile_views") ;;
    *) echo "unknown level $level"; exit 2 ;;
esac
rm -rf "$out"
mkdir -p "$out/view"

make -f "${FLOW_HOME:-/opt/orfs/flow}/Makefile" DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
    WORK_HOME="$out/work" FLOW_VARIANT=base NUM_CORES=2 CORNERS= CORNER=WC TILE_VIEW_CORNER=slow \
    run RUN_SCRIPT="$PWD/tests/cases/held_enable_view.tcl" STAGE_ODB="$handoff/6_final.odb" \
    SPEF_FILE="$handoff/6_final.spef" FUNC_SDC_FILE="$PWD/flow/sdc/${level}_func.sdc" \
    VIEWS_DIR="$out/view" VIEW_NAME=slow RUN_LOG_NAME_STEM=held_enable "${extra[@]}" >"$out/view.log" 2>&1
if [ ! -s "$out/view/${level}_slow.lib" ]; then
    echo "model_check_held_enable: no view written, see $out/view.log"
    exit 1
fi

python3 scripts/model_check.py "$level" --view slow --handoff "$handoff" --tile-views "$tile_views" \
    --model "$out/view/${level}_slow.lib" --out "$out/check" >"$out/check.log" 2>&1
status=$?
report="$out/check/$level/slow/report.txt"
if [ $status -eq 0 ]; then
    echo "model_check_held_enable: the check passed a view with scan enable held"
    exit 1
fi
if ! grep -q "^FAIL .*for scan enable" "$report"; then
    echo "model_check_held_enable: the check failed without naming the scan enable arcs, see $report"
    exit 1
fi
grep "scan enable\|scan_en" "$report"
echo "model_check_held_enable: the check fails as it must"
