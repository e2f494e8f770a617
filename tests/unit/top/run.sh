#!/usr/bin/env bash
# Top-level unit benches in Verilator and in the four-state simulator

set -u
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
out="$root/build/rtl_top/unit"
seed=${SEED:-1}
mkdir -p "$out"
passed=0
failed=0

# Count one run, passed when its last line reports no failure
judge() {
    local log=$1
    if grep -v '^- ' "$log" | tail -n 1 | grep -qE '^[0-9]+ passed, 0 failed$'; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        echo "  failed: $log"
    fi
}

for bench in gearbox input rate; do
    top=${bench}_tb
    files="$here/files_$bench.f"
    mkdir -p "$out/$bench"

    echo "$top: Verilator"
    if verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module "$top" -F "$files" -Mdir "$out/$bench/verilator" -o "$top" \
        > "$out/$bench.verilator_build.log" 2>&1; then
        "$out/$bench/verilator/$top" +verilator+seed+"$seed" > "$out/$bench.verilator.log" 2>&1
        grep -E '^(case|  )|passed' "$out/$bench.verilator.log"
    else
        echo "  build failed, see $out/$bench.verilator_build.log"
        echo "build failed" > "$out/$bench.verilator.log"
    fi
    judge "$out/$bench.verilator.log"

    echo "$top: four-state simulator"
    (cd "$here" && "$root/tools/bench_sim.sh" "$files" "$top" "$seed" "$out/$bench/fourstate") > "$out/$bench.fourstate.log" 2>&1
    grep -E '^(case|  )|passed' "$out/$bench.fourstate.log"
    judge "$out/$bench.fourstate.log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
