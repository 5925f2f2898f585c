#!/usr/bin/env bash
# Both levels from their sources to GDS, then sign-off and the project's own checks. Every step runs and is
# counted, so that one miss does not hide the others; a sign-off verdict of OPEN is counted apart from a pass.
#
# Steps that read different results run side by side: the tile's sign-off and tile checks beside the top's
# build, then the top's sign-off beside the checks across both levels. Each branch runs its steps in order;
# the thread counts are fixed, so that a run repeats.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
out=build/release
rm -rf "$out/status"
mkdir -p "$out/status"
threads=${SIGNOFF_THREADS:-8}

# each step leaves its result in status/NAME: pass, open or fail
step() {
    local name=$1
    shift
    echo "=== $name start $(date -u +%H:%M:%S)"
    if "$@" > "$out/$name.log" 2>&1; then
        echo pass > "$out/status/$name"
        echo "PASS $name $(date -u +%H:%M:%S)"
    else
        echo fail > "$out/status/$name"
        { echo "FAIL $name $(date -u +%H:%M:%S) (log: $out/$name.log)"; tail -n 20 "$out/$name.log"; }
    fi
}

# the verdict is the run's last line
signoff_step() {
    local name=$1
    shift
    echo "=== $name start $(date -u +%H:%M:%S)"
    signoff run "$@" -j "$threads" > "$out/$name.log" 2>&1
    local verdict
    verdict=$(tail -n 1 "$out/$name.log")
    case "$verdict" in
        "SIGNOFF PASS"*)
            echo pass > "$out/status/$name"
            echo "$name: $verdict"
            ;;
        "SIGNOFF OPEN"*)
            echo open > "$out/status/$name"
            { echo "$name: $verdict"; grep -E '^ *(FAIL|OPEN)' "$out/$name.log" | head -n 40; }
            ;;
        *)
            echo fail > "$out/status/$name"
            { echo "$name: $verdict"; grep -E '^ *(FAIL|OPEN|ERROR)' "$out/$name.log" | head -n 40; }
            ;;
    esac
}

# BUILD THE TILE
step tile make tile

# THE TOP'S BUILD, BESIDE THE TILE'S SIGN-OFF AND CHECKS
(
    step top make top
    step power-sources make power-sources
) &
(
    signoff_step tile-signoff signoff/dwe_tile.toml --out build/signoff/dwe_tile
    results=build/dwe_tile/results/asap7/dwe_tile/base
    step dwe_tile-targets make check-targets CHECK_LEVEL=dwe_tile CHECK_TARGETS_ODB=$PWD/$results/6_final.odb
    step dwe_tile-cells make check-cells CHECK_LEVEL=dwe_tile
    step dwe_tile-clock-spread make check-clock-spread CHECK_LEVEL=dwe_tile
    step fourstate make check-fourstate
    step powerup make check-powerup
    step shift-sim-tile-damaged make shift-sim-tile-damaged
    step capture-sim-tile-damaged make capture-sim-tile-damaged
) &
wait

# THE TOP'S SIGN-OFF, BESIDE THE CHECKS ON THE ROUTED TOP AND ACROSS BOTH LEVELS
(
    signoff_step top-signoff signoff/dwe_top.toml --out build/signoff/dwe_top
) &
(
    results=build/dwe_top/results/asap7/dwe_top/base
    step dwe_top-targets make check-targets CHECK_LEVEL=dwe_top CHECK_TARGETS_ODB=$PWD/$results/6_final.odb
    step dwe_top-cells make check-cells CHECK_LEVEL=dwe_top
    step dwe_top-clock-spread make check-clock-spread CHECK_LEVEL=dwe_top
    step trunk-estimate make check-trunk-estimate
    step dwe_top-wells make check-wells CHECK_LEVEL=dwe_top
    step wells-damaged make check-wells-damaged CHECK_LEVEL=dwe_top
    step flat-timing make check-flat-timing
    step flat-clock-spread make check-flat-clock-spread
    step scan-en-settle make check-scan-en-settle
    step selftest make check-selftest
) &
(
    step scan-sim make scan-sim
    step capture-sim-top-damaged make capture-sim-top-damaged
    step ir-maps make ir-maps
    step handoff make handoff
    step handoff-damaged make handoff-views-damaged
    step ir-maps-damaged make ir-maps-damaged
) &
wait

# every step must have left its result
expected=(tile top power-sources tile-signoff dwe_tile-targets dwe_tile-cells dwe_tile-clock-spread fourstate
    powerup shift-sim-tile-damaged capture-sim-tile-damaged top-signoff dwe_top-targets dwe_top-cells
    dwe_top-clock-spread trunk-estimate dwe_top-wells wells-damaged flat-timing flat-clock-spread scan-en-settle
    selftest scan-sim capture-sim-top-damaged ir-maps handoff handoff-damaged ir-maps-damaged)
passed=0
open=0
failed=0
opened=()
failures=()
for name in "${expected[@]}"; do
    case "$(cat "$out/status/$name" 2>/dev/null)" in
        pass) passed=$((passed + 1)) ;;
        open) open=$((open + 1)); opened+=("$name") ;;
        *) failed=$((failed + 1)); failures+=("$name") ;;
    esac
done
echo "open: ${opened[*]:-none}"
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
