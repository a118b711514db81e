#!/usr/bin/env bash
# =============================================================================
# bench12.sh : top-level testbench on the 12-tile cluster
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

mode=runs
case "${1:-}" in
    "")    ;;
    --bad) mode=bad ;;
    *)     echo "usage: scripts/bench12.sh [--bad]" >&2; exit 2 ;;
esac

out=build/bench12
mkdir -p "$out"
start=$EPOCHREALTIME

# Sources from the design file, SRAM model and kit clock gate
mapfile -t sources < <(python3 -c '
import json
design = json.load(open("designs/gunma_vep.json"))
print("\n".join(design["files"] + design["bench"]["files"]))')
# The bench instantiates the design at its own parameters, so the 12-tile
# build compiles a copy of the top whose default is 12.
mkdir -p "$out/rtl"
sed -E 's/(parameter int TILE_COUNT = )16/\112/' rtl/gunma_vep.sv >"$out/rtl/gunma_vep.sv"
grep -q 'parameter int TILE_COUNT = 12' "$out/rtl/gunma_vep.sv" || { echo "BENCH12 FAIL: no TILE_COUNT default in rtl/gunma_vep.sv"; exit 1; }
for index in "${!sources[@]}"; do
    [ "${sources[$index]}" = rtl/gunma_vep.sv ] && sources[$index]=$out/rtl/gunma_vep.sv
done
printf '%s\n' "${sources[@]}" | grep -qx "$out/rtl/gunma_vep.sv" || { echo "BENCH12 FAIL: rtl/gunma_vep.sv not in the design's files"; exit 1; }
cells=${FLOW_HOME:?FLOW_HOME must name the flow folder of OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Build
verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal \
    --top-module tb_gunma_vep -GTILE_COUNT=12 \
    -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
    -Mdir "$out/obj" -o bench \
    "${sources[@]}" rtl/sim/fakeregfile_128x64.sv -v "$cells" \
    >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
built=$EPOCHREALTIME
elapsed() {
    awk -v from="$1" -v to="$2" 'BEGIN { printf "%.1f", to - from }'
}
echo "built in $(elapsed "$start" "$built") s"

# One run, with its log and exit status
run() {
    local log=$1
    shift
    status=0
    timeout 600 "$out/obj/bench" "$@" +period_ns=1 >"$log" 2>&1 || status=$?
}

# Last line that the bench printed, without the simulator's own report
verdict() {
    grep -v '^- ' "$1" | tail -1
}

passed() {
    [ "$status" -eq 0 ] && [ "$(verdict "$1")" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$1"
}

# Broken expected output
# Bit 0 of txx in cell 1 of output beat 200 of workload_c12 (strip 1, row 1,
# beat 2, so column 5). The run must report that field and nothing else.
if [ "$mode" = bad ]; then
    python3 tests/cases/bench12_bad.py workload_c12 200 1 txx "$out/bad"
    log=$out/run.bad.log
    run "$log" +test=workload +cases="$out/bad"
    grep '^BENCH FAIL' "$log" || true
    if ! passed "$log" &&
       [ "$(verdict "$log")" = "BENCH FAIL: 1 errors in run workload" ] &&
       grep -q '^BENCH FAIL: output beat 200 of case workload_c12 .*(strip 1 row 1 beat 2) mismatches: column 5 ([^)]*) txx expected' "$log"; then
        echo "BAD INPUT CAUGHT: the flipped bit fails the run"
        exit 0
    fi
    echo "BAD INPUT MISSED: see $log"
    exit 1
fi

# Runs of the sign-off bench, on the 12-wide cases
mapfile -t runs < <(python3 -c '
import json
print("\n".join(json.load(open("designs/gunma_vep.json"))["bench"]["plusargs"]))')
failed=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',_')
    log=$out/run.$name.log
    # shellcheck disable=SC2086
    run "$log" $plusargs
    if passed "$log"; then
        printf '%-24s %s\n' "$plusargs" "$(verdict "$log")"
    else
        printf '%-24s %s (exit %d)\n' "$plusargs" "$(grep -m1 '^BENCH FAIL' "$log" || verdict "$log")" "$status"
        failed=$((failed + 1))
    fi
done
grep -h '^FIGURE cells_per_8_cycles' "$out/run.test_workload.log" || true

end=$EPOCHREALTIME
echo "runs in $(elapsed "$built" "$end") s, $(elapsed "$start" "$end") s in all"
if [ "$failed" -ne 0 ]; then
    echo "BENCH12 FAIL: $failed of ${#runs[@]} runs"
    exit 1
fi
echo "BENCH12 PASS: ${#runs[@]} runs"
