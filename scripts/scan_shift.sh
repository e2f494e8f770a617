#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist

set -u -o pipefail
cd "$(dirname "$0")/.."

level=${1:-}
shift || true
case "$level" in
    mlse_tile) chains=2 ;;
    mlse_top) chains=11 ;;
    *)
        echo "usage: scripts/scan_shift.sh mlse_tile|mlse_top [NETLIST ...]"
        echo "0 passed, 1 failed"
        exit 1
        ;;
esac

# Take the netlists from the command line, else the level's newest stitched netlist
newest() {
    local folder=$1
    for stage in 6_final 5_place; do
        if [ -f "$folder/$stage.v" ]; then
            echo "$folder/$stage.v"
            return
        fi
    done
    echo "$folder/6_final.v"
}

if [ $# -gt 0 ]; then
    netlists=("$@")
elif [ "$level" = mlse_tile ]; then
    netlists=("$(newest build/mlse_tile)")
else
    netlists=("$(newest build/mlse_top)" "$(newest build/mlse_tile)")
fi
for netlist in "${netlists[@]}"; do
    if [ ! -f "$netlist" ]; then
        echo "scan_shift: $netlist is missing"
        echo "0 passed, $chains failed"
        exit 1
    fi
done

out=${SCAN_OUT:-build/scan/$level}
# The Verilator folder stays, so that an unchanged netlist is not compiled again.
rm -rf "$out/cells" "$out/netlists" "$out"/*.log "$out"/*.json "$out"/*.txt
mkdir -p "$out/cells"
echo "scan_shift: $level from ${netlists[*]}, output in $out"

# Work on copies, because the flow may rewrite a netlist while this runs
mkdir -p "$out/netlists"
snapshots=()
for netlist in "${netlists[@]}"; do
    snapshot=$out/netlists/$(echo "$netlist" | tr '/' '_')
    cp "$netlist" "$snapshot"
    snapshots+=("$snapshot")
done

# Write cell models from the kit's Liberty (typical corner, every Vt the flow may pick)
liberty=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM
read_cmd="read_liberty -ignore_miss_func"
for vt in LVT SLVT RVT; do
    for file in "$liberty"/asap7sc7p5t_{INVBUF,AO,OA,SIMPLE,SEQ}_${vt}_TT_nldm_*.lib*; do
        [ -e "$file" ] || continue
        plain=$out/cells/$(basename "$file" .gz)
        if [[ $file == *.gz ]]; then
            zcat "$file" > "$plain"
        else
            cp "$file" "$plain"
        fi
        read_cmd+=" $plain"
    done
done
echo "scan_shift: writing cell models from Liberty"
if ! yosys -q -p "$read_cmd; write_verilog -noattr $out/cells/liberty.v" > "$out/cells/yosys.log" 2>&1; then
    echo "scan_shift: the cell models could not be written, see $out/cells/yosys.log"
    echo "0 passed, $chains failed"
    exit 1
fi

# Liberty gives the clock gate as a state table, which has no model: use the bench's own
# latch-and-AND model under each clock gate cell's name.
models=$out/cells/models.v
cp "$out/cells/liberty.v" "$models"
for cell in $(grep -ohE '\bICGx[0-9a-zA-Z]+_ASAP7_75t_[A-Z]+\b' "${snapshots[@]}" | sort -u); do
    sed "s/\bICGx1_ASAP7_75t_L\b/$cell/" tb/models/ICGx1_ASAP7_75t_L.v >> "$models"
done

# Trace the chains
if ! python3 scripts/scan_chains.py --top "$level" --cells "$models" --chains "$chains" \
        --json "$out/chains.json" --plusargs "$out/plusargs.txt" --stubs "$out/cells/stubs.v" "${snapshots[@]}" | tee "$out/chains.log"; then
    traced=1
else
    traced=0
fi
if [ ! -f "$out/plusargs.txt" ]; then
    echo "scan_shift: no chain could be read"
    echo "0 passed, $chains failed"
    exit 1
fi
plusargs=$(cat "$out/plusargs.txt")

# Hold the traced lengths to the expected ones where they are given (SCAN_FLOPS, one length a chain, in order)
expected=${SCAN_FLOPS:-}
mismatched=0
if [ -n "$expected" ]; then
    wanted=""
    chain=0
    for flops in $expected; do
        wanted+="${wanted:+ }+flops$chain=$flops"
        chain=$((chain + 1))
    done
    if [ "$plusargs" = "$wanted" ]; then
        echo "scan_shift: the chain lengths are the expected $expected"
    else
        echo "scan_shift: the chain lengths differ from the expected $expected"
        mismatched=1
    fi
fi

# Verilator refuses an instance named like a net, which the router's clock gate copies are: give every cell
# instance of a copy of the netlists a suffix.
copies=()
for snapshot in "${snapshots[@]}"; do
    copy=${snapshot%.v}.sim.v
    sed -E 's/^(\s*[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+\s+)(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s)/\1\2_cell\3/' "$snapshot" > "$copy"
    copies+=("$copy")
done

# Build and run the shift bench
echo "scan_shift: building the bench in Verilator"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --timescale 1ns/1ps \
        -j "${SCAN_THREADS:-4}" --top-module "${level}_scan_tb" -Mdir "$out/verilator" \
        "$models" "$out/cells/stubs.v" "${copies[@]}" tests/scan/scan_shift_check.sv "tests/scan/${level}_scan_tb.sv" \
        > "$out/build.log" 2>&1; then
    echo "scan_shift: the build failed, see $out/build.log"
    grep -E '^%Error' "$out/build.log" | head -n 10
    echo "0 passed, $chains failed"
    exit 1
fi

echo "scan_shift: shifting $plusargs"
timeout 1200 "$out/verilator/V${level}_scan_tb" $plusargs > "$out/shift.log" 2>&1
status=$?
grep '^scan_shift: chain' "$out/shift.log"
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/shift.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ -z "$result" ]; then
    echo "scan_shift: the shift run ended with status $status and no result, see $out/shift.log"
    echo "0 passed, $chains failed"
    exit 1
fi
passed=$(echo "$result" | cut -d' ' -f1)
failed=$(echo "$result" | cut -d' ' -f3)

# A chain that is broken, starts at the wrong pin, or leaves flops out fails the trace
if [ "$traced" -ne 0 ]; then
    echo "scan_shift: the trace failed, see $out/chains.log"
    failed=$((failed + 1))
fi
if [ "$mismatched" -ne 0 ]; then
    failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
