#!/usr/bin/env bash
# Usage: scripts/powerup_sim.sh [plusarg ...]
set -uo pipefail
cd "$(dirname "$0")/.."

out=${POWERUP_OUT:-build/checks/powerup}
rtl_dir=${RTL_DIR:-rtl}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
trials=${POWERUP_TRIALS:-200}
seed=${POWERUP_SEED:-1}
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
# the three cases run side by side, each with its own log
declare -A job
for name in reported unknown random; do
    timeout 300 vvp -n "$out/powerup.vvp" +case="$name" +trials="$trials" +seed="$seed" "$@" > "$out/$name.log" 2>&1 &
    job[$name]=$!
done

failed=0
for name in reported unknown random; do
    wait "${job[$name]}"
    status=$?
    grep '^powerup' "$out/$name.log"
    if [ $status -ne 0 ] || ! grep -qx "powerup $name: PASS" "$out/$name.log"; then
        echo "powerup $name: no pass line (exit $status, log $out/$name.log)"
        failed=1
    fi
done

[ $failed -eq 0 ] || fail "an access was performed that was not presented, a read was wrong or unknown, or a run did not finish"
echo "POWERUP PASS: no access performed after power-up that was not presented, from the reported, unknown and $trials random start states"
