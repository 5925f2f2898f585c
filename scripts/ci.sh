#!/usr/bin/env bash
# Steps run on every landing; each step counts as passed or failed, and any failure fails the run.
set -uo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@" > "$out/$name.log" 2>&1; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (log: $out/$name.log)"
        tail -n 25 "$out/$name.log"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# a run passes only on a verdict that leaves nothing failed
signoff_step() {
    signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

# the damaged design must fail the target check, and fail it on targets rather than by crashing
expect_target_failure() {
    if LEVEL=dwe_tile ODB=build/dwe_tile/results/asap7/dwe_tile/base/3_place.odb CONFIG=flow/dwe_tile/config.mk \
        DAMAGE=tests/cases/damage_targets.tcl openroad -no_splash -exit scripts/check_targets.tcl > "$out/damaged.txt" 2>&1; then
        echo "the damaged tile passed the target check"
        return 1
    fi
    cat "$out/damaged.txt"
    grep -q '^FAIL  inputs on the west edge' "$out/damaged.txt" && grep -q '^FAIL  4 chains' "$out/damaged.txt"
}

# FUNCTION
# The bench, its coverage and its mutants take most of the time, so both levels run beside the flow steps.
( signoff_step signoff/dwe_top.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/top_function" > "$out/top-function.log" 2>&1; echo $? > "$out/top-function.rc" ) &
( signoff_step signoff/dwe_tile.toml --only lock,design,bench,coverage,mutants -j 4 --out "$out/tile_function" > "$out/tile-function.log" 2>&1; echo $? > "$out/tile-function.rc" ) &

function_result() {
    wait
    tail -n 12 "$out/$1.log"
    [ "$(cat "$out/$1.rc" 2>/dev/null)" = 0 ]
}

# FOUR-STATE SIMULATION
# the second run leaves rst_reg_n unasserted, and must fail on an unknown reg_ack
step fourstate make check-fourstate
step fourstate-unreset bash -c '! FOURSTATE_OUT=build/ci/fourstate_unreset scripts/fourstate_sim.sh +skip_register_reset > build/ci/fourstate_unreset.txt 2>&1 && grep "reg_ack = " build/ci/fourstate_unreset.txt'

# POWER-UP SIMULATION
# the second run lets rst_reg_n fall only after the core has left reset, and must fail on a stray core access
step powerup make check-powerup
step powerup-no-overlap bash -c '! POWERUP_OUT=build/ci/powerup_no_overlap scripts/powerup_sim.sh +no_overlap > build/ci/powerup_no_overlap.txt 2>&1 && grep -E "^powerup reported: the core performed [0-9]+ accesses for [0-9]+ presented" build/ci/powerup_no_overlap.txt'

# TILE FLOW THROUGH PLACEMENT
step tile-place make tile-place
step tile-targets env LEVEL=dwe_tile ODB=build/dwe_tile/results/asap7/dwe_tile/base/3_place.odb \
    CONFIG=flow/dwe_tile/config.mk openroad -no_splash -exit scripts/check_targets.tcl
step tile-targets-damaged expect_target_failure
step tile-early signoff_step signoff/dwe_tile.toml --early build/dwe_tile/results/asap7/dwe_tile/base/3_place.odb

# TOP SYNTHESIS
# the flow's top synthesis needs the routed tile's views, which CI does not build
step top-synth bash scripts/synth_top_early.sh
step top-early signoff_step signoff/dwe_top.toml -D views=no_views --early build/early_top/dwe_top.synth.v

# FUNCTION RESULTS
step top-function-result function_result top-function
step tile-function-result function_result tile-function

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
