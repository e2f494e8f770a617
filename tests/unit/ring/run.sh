#!/bin/bash
# Register ring unit test in Verilator
set -eo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${OUT:-$root/build/unit/ring}
mkdir -p "$out"

# Verilator flags the top node's Gray decoder, which reads the bit above in the same always_comb, as
# ALWCOMBORDER. The loop runs from the top bit down, so every bit is written before it is read.
echo "building the ring testbench in $out"
verilator --binary --timing -j 2 -Wno-INITIALDLY -Wno-ALWCOMBORDER --timescale 1ns/1ps \
    --top-module ring_tb -F "$here/files.f" -Mdir "$out/obj" -o ring_tb > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; exit 1; }

echo "running"
"$out/obj/ring_tb" | tee "$out/run.log"
