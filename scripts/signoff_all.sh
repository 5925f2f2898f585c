#!/usr/bin/env bash
# Both levels from their sources to GDS, then sign-off and the project's own checks. Every step runs and is
# counted, so that one miss does not hide the others; a sign-off verdict of OPEN is counted apart from a pass.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
out=build/release
mkdir -p "$out"
passed=0
open=0
failed=0
failures=()
opened=()
threads=${SIGNOFF_THREADS:-8}

step() {
    local name=$1
    shift
    echo "=== $name $(date -u +%H:%M:%S)"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (log: $out/$name.log)"
        tail -n 20 "$out/$name.log"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# the verdict is the run's last line
signoff_step() {
    local name=$1
    shift
    echo "=== $name $(date -u +%H:%M:%S)"
    signoff run "$@" -j "$threads" > "$out/$name.log" 2>&1
    local verdict
    verdict=$(tail -n 1 "$out/$name.log")
    echo "$verdict"
    case "$verdict" in
        "SIGNOFF PASS"*)
            passed=$((passed + 1))
            ;;
        "SIGNOFF OPEN"*)
            grep -E '^ *(FAIL|OPEN)' "$out/$name.log" | head -n 40
            open=$((open + 1))
            opened+=("$name")
            ;;
        *)
            grep -E '^ *(FAIL|OPEN|ERROR)' "$out/$name.log" | head -n 40
            failed=$((failed + 1))
            failures+=("$name")
            ;;
    esac
}

# BUILD
step tile make tile
step top make top
step power-sources make power-sources

# SIGN-OFF
signoff_step tile-signoff signoff/dwe_tile.toml --out build/signoff/dwe_tile
signoff_step top-signoff signoff/dwe_top.toml --out build/signoff/dwe_top

# PROJECT CHECKS ON THE ROUTED LEVELS
for level in dwe_tile dwe_top; do
    results=build/$level/results/asap7/$level/base
    step "$level-targets" make check-targets CHECK_LEVEL=$level CHECK_TARGETS_ODB=$PWD/$results/6_final.odb
    step "$level-cells" make check-cells CHECK_LEVEL=$level
    step "$level-clock-spread" make check-clock-spread CHECK_LEVEL=$level
done
step dwe_top-wells make check-wells CHECK_LEVEL=dwe_top
step flat-timing make check-flat-timing
step flat-clock-spread make check-flat-clock-spread
step fourstate make check-fourstate
step scan-sim make scan-sim
step ir-maps make ir-maps

# EACH CHECK ON ITS BAD INPUT
step selftest make check-selftest
step shift-sim-tile-damaged make shift-sim-tile-damaged
step capture-sim-tile-damaged make capture-sim-tile-damaged
step capture-sim-top-damaged make capture-sim-top-damaged
step ir-maps-damaged make ir-maps-damaged
step wells-damaged make check-wells-damaged CHECK_LEVEL=dwe_top

echo "open: ${opened[*]:-none}"
echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
