#!/bin/bash
# Tile unit test: reference vectors, then the bench in Verilator and in the simulator
set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
out=${TILE_UNIT_OUT:-$repo/build/rtl_tile/unit}
windows=${TILE_UNIT_WINDOWS:-"24 22 26 28"}
cd "$repo"
mkdir -p "$out"

total_passed=0
total_failed=0

# add up the closing line of one run
tally() {
    local log=$1
    local line
    line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1 || true)
    if [ -z "$line" ]; then
        echo "  no result line in $log"
        total_failed=$((total_failed + 1))
        return
    fi
    echo "  $line"
    total_passed=$((total_passed + $(echo "$line" | cut -d' ' -f1)))
    total_failed=$((total_failed + $(echo "$line" | cut -d' ' -f3)))
}

for window in $windows; do
    vectors=$out/vectors_w$window
    echo "WINDOW $window: writing vectors to $vectors"
    python3 tests/unit/tile/gen_vectors.py --window "$window" --seed "$window" --out "$vectors" > "$out/gen_w$window.log"

    echo "WINDOW $window: Verilator"
    if verilator --binary --timing -j 2 --timescale 1ps/1ps -GWINDOW="$window" --top-module tb_mlse_tile \
            -f tests/unit/tile/files.f -Mdir "$out/verilator_w$window" -o tb > "$out/verilator_build_w$window.log" 2>&1; then
        "$out/verilator_w$window/tb" +vectors="$vectors" > "$out/verilator_w$window.log" 2>&1 || true
        tally "$out/verilator_w$window.log"
    else
        echo "  build failed, see $out/verilator_build_w$window.log"
        total_failed=$((total_failed + 1))
    fi

    echo "WINDOW $window: four-state simulator"
    tools/bench_sim.sh tests/unit/tile/files.f tb_mlse_tile "$window" "$out/fourstate_w$window" \
        -G WINDOW="$window" +vectors="$vectors" > "$out/sim_w$window.log" 2>&1 || true
    tally "$out/sim_w$window.log"
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
