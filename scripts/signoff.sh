#!/usr/bin/env bash
# =============================================================================
# signoff.sh : sign-off command and the project's own checks
# =============================================================================

# Runs on the final databases that make handoff leaves in build/. Every
# check runs even after a failure, and the script fails if any of them did.
# --record writes the top's sign-off figures to runs/signoff.csv.
set -uo pipefail
cd "$(dirname "$0")/.."

tile=build/flow_tile/results/asap7/vep_tile/base
top=build/flow_top/results/asap7/gunma_vep/base
handoff=build/handoff
tile_done=
record=()
for argument in "$@"; do
    case $argument in
        --tile-done) tile_done=--tile-done ;;
        --record)    record=(--record) ;;
        *)           handoff=$argument ;;
    esac
done
out=build/signoff_checks
rm -rf "$out"
mkdir -p "$out"
status=0

check() {
    local name=$1
    shift
    if "$@" >"$out/$name.log" 2>&1; then
        echo "pass  $name"
    else
        echo "FAIL  $name (see $out/$name.log)"
        status=1
    fi
}

# The same check must fail on a broken input.
check_fails() {
    local name=$1
    shift
    if "$@" >"$out/$name.log" 2>&1; then
        echo "FAIL  $name: the check passed a broken input"
        status=1
    else
        echo "pass  $name (fails as it must)"
    fi
}

# =============================================================================
# Sign-off command, tile first
# =============================================================================

# With --tile-done the tile's run has already been made beside the top's
# flow (make signoff), and its log is read here.
if [ "$tile_done" = --tile-done ]; then
    cp build/signoff/vep_tile.log "$out/signoff_tile.log" || echo "no tile sign-off log" >"$out/signoff_tile.log"
    check signoff_tile grep -q "^SIGNOFF PASS" "$out/signoff_tile.log"
else
    check signoff_tile signoff run signoff/vep_tile.toml --out build/signoff/vep_tile -j 8
fi
check signoff_top signoff run signoff/gunma_vep.toml --out build/signoff/gunma_vep -j 14 -D tile="$handoff/vep_tile" "${record[@]}"
grep -h "^SIGNOFF" "$out/signoff_tile.log" "$out/signoff_top.log"

# =============================================================================
# Floorplan, utilization, keep-out, layers and SLVT share
# =============================================================================

check floorplan_tile openroad -python scripts/check_floorplan.py tile "$tile/6_final.odb" flow/vep_tile/config.mk
check floorplan_top  openroad -python scripts/check_floorplan.py top "$top/6_final.odb" flow/gunma_vep/config.mk

# =============================================================================
# Pin alignment of every tile-to-tile net
# =============================================================================

check pin_alignment openroad -python scripts/pin_alignment.py "$top/6_final.odb"
openroad -python tests/cases/pin_alignment_bad.py "$top/6_final.odb" "$out/pin_bad.odb" >/dev/null
check_fails pin_alignment_broken openroad -python scripts/pin_alignment.py "$out/pin_bad.odb"

# =============================================================================
# Flat timing of the cluster and skew through the hierarchy
# =============================================================================

spef=(--top-spef "$top/6_final.spef" --tile-spef "$tile/6_final.spef")
check flat_timing python3 scripts/flat_timing.py --top "$top/6_final.odb" --tile "$tile/6_final.odb" \
    "${spef[@]}" --out "$out/flat" --jobs 2 --threads 2
check link_skew python3 scripts/link_skew.py "$out/flat"

# One tile clocked late through a chain of buffers, at SS in func mode
mkdir -p "$out/flat_late"
TOP_ODB="$top/6_final.odb" BAD_NETLIST="$out/flat_late/late.v" openroad -exit tests/cases/flat_late_tile.tcl >/dev/null
check_fails flat_timing_broken python3 scripts/flat_timing.py --top "$out/flat_late/late.v" --tile "$tile/6_final.odb" \
    "${spef[@]}" --mode func --corner SS --out "$out/flat_late"
check_fails link_skew_broken python3 scripts/link_skew.py "$out/flat_late"

# =============================================================================
# Keep-out open in the top's abstract
# =============================================================================

check lef_keepout_broken openroad -python tests/cases/lef_keepout_bad.py "$top/6_final.odb" "$handoff/gunma_vep/gunma_vep.lef" "$out/lef_keepout"

# =============================================================================
# Timing views against the routed netlists
# =============================================================================

check model_check_tile python3 scripts/model_check.py vep_tile --handoff "$handoff/vep_tile" --out "$out/model_check"
check model_check_top  python3 scripts/model_check.py gunma_vep --handoff "$handoff/gunma_vep" --tile-views "$handoff/vep_tile" --out "$out/model_check"
check model_check_broken python3 tests/cases/model_check_bad.py vep_tile slow --handoff "$handoff/vep_tile" --out "$out/model_check/bad"
check model_check_held_tile tests/cases/model_check_held_enable.sh vep_tile "$handoff/vep_tile" "$out/model_check/held_tile"
check model_check_held_top tests/cases/model_check_held_enable.sh gunma_vep "$handoff/gunma_vep" "$out/model_check/held_top" "$handoff/vep_tile"

# =============================================================================
# Scan shift and four-state reset simulations
# =============================================================================

check scan_tile  python3 scripts/scan_shift_sim.py tile "$tile/6_final.odb" --work "$out/scan_tile" --jobs 4
check scan_top   python3 scripts/scan_shift_sim.py top "$top/6_final.odb" --tile "$tile/6_final.odb" --work "$out/scan_top" --jobs 4
check reset_tile python3 scripts/reset_sim.py tile "$tile/6_final.odb" --work "$out/reset_tile"
check reset_top  python3 scripts/reset_sim.py top "$top/6_final.odb" --tile "$tile/6_final.odb" --work "$out/reset_top"

python3 tests/cases/scan_break.py link "$out/scan_tile/vep_tile.v" "$out/scan_link.v" >/dev/null
check_fails scan_broken python3 scripts/scan_shift_sim.py tile "$out/scan_link.v" --work "$out/scan_link"
python3 tests/cases/reset_break.py "$out/reset_tile/vep_tile.v" "$out/reset_cut.v" 'control/phase[0]' reset_n >/dev/null
check_fails reset_broken python3 scripts/reset_sim.py tile "$out/reset_cut.v" --work "$out/reset_cut"

exit $status
