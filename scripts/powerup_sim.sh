#!/usr/bin/env bash
# Usage: scripts/powerup_sim.sh [plusarg ...]
set -uo pipefail
cd "$(dirname "$0")/.."

out=${POWERUP_OUT:-build/checks/powerup}
rtl_dir=${RTL_DIR:-rtl}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
trials=${POWERUP_TRIALS:-200}
seed=${POWERUP_SEED:-1}
shards=${POWERUP_SHARDS:-8}
mkdir -p "$out"

fail() {
    echo "POWERUP FAIL: $*"
    exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
version=$(iverilog -V 2>&1 | head -n 1)
[[ $version =~ ^Icarus\ Verilog\ version\ (1[3-9]|[2-9][0-9])\. ]] || fail "needs Icarus Verilog 13 or later, found: $version"

# SOURCES
# the top's file list, taken from rtl_dir so that another copy of the RTL can be checked
shopt -s nullglob
models=("$kit"/asap7sc7p5t_*.v)
[ ${#models[@]} -gt 0 ] || fail "no cell models in $kit"
listed=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' designs/dwe_top.json) \
    || fail "cannot read the file list of designs/dwe_top.json"
rtl=()
for file in $listed; do
    [ -f "$rtl_dir/${file#rtl/}" ] || fail "missing $rtl_dir/${file#rtl/}"
    rtl+=("$rtl_dir/${file#rtl/}")
done

# COMPILE
# the kit's models give hundreds of warnings on timing checks, which Icarus ignores
if ! timeout 300 iverilog -g2012 -s powerup_tb -o "$out/powerup.vvp" "${rtl[@]}" "${models[@]}" tb/powerup_tb.sv \
    > "$out/compile.log" 2>&1; then
    grep -v -e ': warning: ' -e ': sorry: ' "$out/compile.log"
    fail "compilation failed (log $out/compile.log)"
fi

# RUN EACH CASE
# The reported and unknown cases and the shards of the random trials run side by side, each with its own log.
# Every clock runs in every trial, the tiles' too, so each trial resets the tiles as well. Shard k draws from
# seed 1000 * seed + k, so a seed and shard count give the same trials on every run.
[[ $shards =~ ^[1-9][0-9]*$ ]] || fail "POWERUP_SHARDS must be a positive number, not '$shards'"
[[ $trials =~ ^[1-9][0-9]*$ ]] || fail "POWERUP_TRIALS must be a positive number, not '$trials'"
[ $((trials % shards)) -eq 0 ] || fail "POWERUP_TRIALS ($trials) must be a multiple of POWERUP_SHARDS ($shards)"
runs=(reported unknown)
declare -A job
for name in reported unknown; do
    timeout 300 vvp -n "$out/powerup.vvp" +case="$name" +seed="$seed" "$@" > "$out/$name.log" 2>&1 &
    job[$name]=$!
done
for ((shard = 0; shard < shards; shard++)); do
    name=random_$shard
    runs+=("$name")
    timeout 600 vvp -n "$out/powerup.vvp" +case=random +trials=$((trials / shards)) +seed=$((1000 * seed + shard)) \
        "$@" > "$out/$name.log" 2>&1 &
    job[$name]=$!
done

failed=0
for name in "${runs[@]}"; do
    wait "${job[$name]}"
    status=$?
    sed "s/^powerup random:/powerup $name:/" "$out/$name.log" | grep '^powerup'
    if [ $status -ne 0 ] || ! grep -qx "powerup ${name%_*}: PASS" "$out/$name.log"; then
        echo "powerup $name: no pass line (exit $status, log $out/$name.log)"
        failed=1
    fi
done

[ $failed -eq 0 ] || fail "an access was performed that was not presented, a read was wrong or unknown, or a run did not finish"
echo "POWERUP PASS: no access performed after power-up that was not presented, from the reported, unknown and $trials random start states in $shards runs"
