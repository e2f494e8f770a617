#!/usr/bin/env bash
# Top-level bench runs in Verilator and in the four-state simulator

set -u
cd "$(dirname "$0")/.."

top=mlse_top_tb
filelist=tb/mlse_top_tb.f
period_ns=${BENCH_PERIOD_NS:-1.205}
seed=${SEED:-1}
out=${BENCH_OUT:-build/bench}
logs=$out/logs
mkdir -p "$logs"

# Take the runs from the command line, else every case folder
if [ $# -gt 0 ]; then
    runs=("$@")
else
    runs=()
    for info in tests/cases/*/info.hex; do
        [ -e "$info" ] || continue
        runs+=("$(basename "$(dirname "$info")")")
    done
fi
if [ ${#runs[@]} -eq 0 ]; then
    echo "run_bench: no runs found under tests/cases"
    echo "0 passed, 1 failed"
    exit 1
fi

# Judge a log: the last line of the bench's own output is BENCH PASS and nothing failed
judge() {
    local log=$1 status=$2 last
    last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
    [ "$status" -eq 0 ] || return 1
    [ "$last" = "BENCH PASS" ] || return 1
    ! grep -qE 'BENCH FAIL|%Error|Assertion failed|\$error' "$log"
}

passed=0
failed=0
summary=()

record() {
    local run=$1 sim=$2 status=$3 seconds=$4 log=$5 verdict
    if judge "$log" "$status"; then
        verdict=pass
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    summary+=("$(printf '%-16s %-10s %-5s %6ss' "$run" "$sim" "$verdict" "$seconds")")
    echo "run_bench: $run in $sim: $verdict (${seconds}s, $log)"
}

# Compare the bench's file list with the design's
# Leave the bound counter checks out of the comparison, because sign-off's bench refuses a bind and the design
# file cannot list them.
if [ -f design.json ]; then
    python3 - "$filelist" <<'PY'
import json, sys
design = json.load(open("design.json"))
listed = [line.strip() for line in open(sys.argv[1]) if line.strip()]
wanted = design["files"] + design["bench"]["files"]
missing = [f for f in wanted if f not in listed]
extra = [f for f in listed if f not in wanted and not f.startswith(("tb/models/", "tb/eco1/"))]
for f in missing:
    print(f"run_bench: {sys.argv[1]} lacks {f}, which design.json lists")
for f in extra:
    print(f"run_bench: {sys.argv[1]} has {f}, which design.json does not list")
PY
fi

# Build once in Verilator
echo "run_bench: building $top in Verilator, core period $period_ns ns"
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -f "$filelist" --top-module "$top" -Mdir "$out/verilator" -j 2 \
        > "$logs/verilator_build.log" 2>&1; then
    echo "run_bench: the Verilator build failed, see $logs/verilator_build.log"
    grep -E '^%(Error|Warning)' "$logs/verilator_build.log" | head -n 20
    echo "0 passed, $(( ${#runs[@]} * 2 )) failed"
    exit 1
fi
grep -E '^%Warning' "$logs/verilator_build.log" | head -n 20

for run in "${runs[@]}"; do
    log=$logs/$run.verilator.log
    echo "run_bench: $run in Verilator"
    start=$(date +%s.%N)
    timeout 300 "$out/verilator/V$top" "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
    record "$run" verilator "$status" "$seconds" "$log"
done

for run in "${runs[@]}"; do
    log=$logs/$run.fourstate.log
    echo "run_bench: $run in the four-state simulator"
    start=$(date +%s.%N)
    timeout 900 tools/bench_sim.sh "$filelist" "$top" "$seed" "$out/fourstate_cache" \
        "+test=$run" "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
    record "$run" fourstate "$status" "$seconds" "$log"
done

printf '%s\n' "${summary[@]}"
for run in "${runs[@]}"; do
    grep -h '^FIGURE' "$logs/$run.verilator.log" 2>/dev/null | sed "s/^/$run: /"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
