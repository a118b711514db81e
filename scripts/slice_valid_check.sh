#!/usr/bin/env bash
# =============================================================================
# slice_valid_check.sh : result valid check on good and broken RTL
# =============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

case $# in
    0) row=1 x=2 fault=invert ;;
    3) row=$1 x=$2 fault=$3 ;;
    *) echo "usage: scripts/slice_valid_check.sh [ROW X invert|high|low|row_valid]" >&2; exit 2 ;;
esac

out=build/slice_valid
mkdir -p "$out"
start=$EPOCHREALTIME

# Sources from the design file, the check, SRAM model and kit clock gate
mapfile -t design < <(python3 -c '
import json
print("\n".join(json.load(open("designs/gunma_vep.json"))["files"]))')
mapfile -t bench < <(python3 -c '
import json
print("\n".join(json.load(open("designs/gunma_vep.json"))["bench"]["files"]))')
cells=${FLOW_HOME:?FLOW_HOME must name the flow folder of OpenROAD-flow-scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

elapsed() {
    awk -v from="$1" -v to="$2" 'BEGIN { printf "%.1f", to - from }'
}

build() {
    local name=$1
    shift
    mkdir -p "$out/$name"
    verilator --binary --timing --timescale 1ns/1ps -j 3 -Wno-fatal \
        --top-module tb_gunma_vep \
        -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
        -Mdir "$out/$name/obj" -o bench \
        "$@" "${bench[@]}" tb/slice_valid_check.sv \
        rtl/sim/fakeregfile_128x64.sv -v "$cells" \
        >"$out/$name/build.log" 2>&1 || { tail -20 "$out/$name/build.log"; exit 1; }
}

# One run, with its log and exit status
run() {
    local log=$1
    shift
    status=0
    timeout 600 "$@" +period_ns=1 >"$log" 2>&1 || status=$?
}

verdict() {
    grep -v '^- ' "$1" | tail -1
}

passed() {
    [ "$status" -eq 0 ] && [ "$(verdict "$1")" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$1"
}

mapfile -t runs < <(python3 -c '
import json
print("\n".join(json.load(open("designs/gunma_vep.json"))["bench"]["plusargs"]))')

# Good design, every run must pass
build good "${design[@]}"
echo "good design built in $(elapsed "$start" "$EPOCHREALTIME") s"
failed=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',_')
    log=$out/good/run.$name.log
    # shellcheck disable=SC2086
    run "$log" "$out/good/obj/bench" $plusargs
    if passed "$log"; then
        printf 'good    %-24s %s\n' "$plusargs" "$(verdict "$log")"
    else
        printf 'good    %-24s %s (exit %d)\n' "$plusargs" "$(grep -m1 '^BENCH FAIL' "$log" || verdict "$log")" "$status"
        failed=$((failed + 1))
    fi
done

# Broken copy, every run must fail first on the broken tile's valid bit
python3 tests/cases/slice_valid_break.py rtl "$out/broken/rtl" "$row" "$x" "$fault"
build broken "${design[@]/#rtl\//$out/broken/rtl/}"
missed=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',_')
    log=$out/broken/run.$name.log
    # shellcheck disable=SC2086
    run "$log" "$out/broken/obj/bench" $plusargs
    first=$(grep -m1 '^BENCH FAIL' "$log" || true)
    if ! passed "$log" &&
       [[ $first =~ ^BENCH\ FAIL:\ result\ slice\ valid\ of\ tile\ row\ $row\ .*tile\ column\ $x\ half ]]; then
        printf 'broken  %-24s %s\n' "$plusargs" "$first"
    else
        printf 'broken  %-24s missed: %s (exit %d)\n' "$plusargs" "${first:-$(verdict "$log")}" "$status"
        missed=$((missed + 1))
    fi
done

echo "$(elapsed "$start" "$EPOCHREALTIME") s in all"
if [ "$failed" -ne 0 ] || [ "$missed" -ne 0 ]; then
    echo "SLICE VALID FAIL: $failed good runs failed, $missed broken runs passed or failed elsewhere"
    exit 1
fi
echo "SLICE VALID PASS: ${#runs[@]} good runs pass, ${#runs[@]} broken runs fail on tile ($row, $x)"
