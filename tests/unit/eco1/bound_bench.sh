#!/usr/bin/env bash
# Release 1.2 bench runs with the slip counter checks bound, in Verilator and in the four-state simulator

set -u
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
cd "$root"
design=designs/mlse_top_eco1.json
top=mlse_top_tb
out=build/eco1/bound_bench
logs=$out/logs
seed=${SEED:-1}
mkdir -p "$logs"
passed=0
failed=0

if [ ! -f build/eco1/src/applied ]; then
    echo "no patched sources under build/eco1/src: run make eco1-sources"
    echo "0 passed, 1 failed"
    exit 1
fi

# design file's sources and bench, the cell models, and the checker with its bind, which sign-off's bench may not hold
python3 - "$design" > "$out/files.f" <<'PY'
import json, pathlib, sys
design = json.load(open(sys.argv[1]))
models = sorted(str(path) for path in pathlib.Path("tb/models").glob("*.v"))
checks = ["tb/eco1/mlse_top_slip_checks.sv", "tb/eco1/mlse_top_slip_bind.sv"]
print("\n".join(design["files"] + models + design["bench"]["files"] + checks))
PY
runs=$(python3 -c 'import json, sys; print(" ".join(entry.split("=", 1)[1] for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")

# Judge a log: the bench's last line is BENCH PASS and no check fired
judge() {
    local log=$1 status=$2
    if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "BENCH PASS" ] \
        && ! grep -qE 'BENCH FAIL|^%Error|^ERROR|Assertion failed' "$log"; then
        passed=$((passed + 1))
        echo "  pass: $log"
    else
        failed=$((failed + 1))
        echo "  FAIL: $log"
    fi
}

echo "bound bench: building in Verilator"
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -f "$out/files.f" --top-module "$top" \
        -Mdir "$out/verilator" -j 4 > "$logs/verilator_build.log" 2>&1; then
    echo "bound bench: the Verilator build failed, see $logs/verilator_build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

for run in $runs; do
    log=$logs/$(echo "$run" | tr / _).verilator.log
    echo "bound bench: $run in Verilator"
    timeout 300 "$out/verilator/V$top" "+test=$run" "+period_ns=1.205" > "$log" 2>&1
    judge "$log" $?
done

for run in $runs; do
    log=$logs/$(echo "$run" | tr / _).fourstate.log
    echo "bound bench: $run in the four-state simulator"
    timeout 900 tools/bench_sim.sh "$out/files.f" "$top" "$seed" "$out/fourstate_cache" "+test=$run" \
        "+period_ns=1.205" > "$log" 2>&1
    judge "$log" $?
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
