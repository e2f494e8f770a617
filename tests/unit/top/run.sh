#!/usr/bin/env bash
# Gearbox unit bench in Verilator and in the four-state simulator

set -u
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
out="$root/build/rtl_top/unit"
seed=${SEED:-1}
mkdir -p "$out"
status=0

# Verilator
echo "gearbox bench: Verilator"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module gearbox_tb -F "$here/files.f" -Mdir "$out/verilator" -o gearbox_tb \
    > "$out/verilator_build.log" 2>&1 || { echo "Verilator build failed, see $out/verilator_build.log"; status=1; }
if [ $status -eq 0 ]; then
    "$out/verilator/gearbox_tb" +verilator+seed+"$seed" | tee "$out/verilator.log"
    tail -n 1 "$out/verilator.log" | grep -q ' 0 failed$' || status=1
fi

# four-state simulator
echo "gearbox bench: four-state simulator"
"$root/tools/bench_sim.sh" "$here/files.f" gearbox_tb "$seed" "$out/fourstate" > "$out/fourstate.log" 2>&1
cat "$out/fourstate.log"
grep -q '^[0-9]* passed, 0 failed$' "$out/fourstate.log" || status=1

exit $status
