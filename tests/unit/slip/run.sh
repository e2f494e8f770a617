#!/usr/bin/env bash
# Slip counter bench in Verilator and in the four-state simulator

set -u
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
out="$root/build/unit/slip"
seed=${SEED:-1}
top=slip_tb
files="$here/files.f"
mkdir -p "$out"
passed=0
failed=0

# Count one run, passed when its last line reports no failure and no check fired
judge() {
    local log=$1
    if grep -v '^- ' "$log" | tail -n 1 | grep -qE '^[0-9]+ passed, 0 failed$' \
        && ! grep -qE '^(%Error|ERROR)|Assertion failed' "$log"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "  failed: $log"
    fi
}

echo "$top: Verilator"
if verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module "$top" -F "$files" -Mdir "$out/verilator" -o "$top" > "$out/verilator_build.log" 2>&1; then
    "$out/verilator/$top" +verilator+seed+"$seed" > "$out/verilator.log" 2>&1
    grep -E '^(case|  )|passed|reads checked' "$out/verilator.log"
else
    echo "  build failed, see $out/verilator_build.log"
    echo "build failed" > "$out/verilator.log"
fi
judge "$out/verilator.log"

echo "$top: four-state simulator"
(cd "$here" && "$root/tools/bench_sim.sh" "$files" "$top" "$seed" "$out/fourstate") > "$out/fourstate.log" 2>&1
grep -E '^(case|  )|passed|reads checked' "$out/fourstate.log"
judge "$out/fourstate.log"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
