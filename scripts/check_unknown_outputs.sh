#!/usr/bin/env bash
# Four-state check that no control output is unknown after reset

set -u
cd "$(dirname "$0")/.."

# Take the design from another root (a patched copy) or another design file when one is given
root=${1:-.}
name=${2:-$(basename "$(cd "$root" && pwd)")}
design=${UNKNOWN_DESIGN:-design.json}
out=build/unknown/$name
mkdir -p "$out"
echo "check_unknown_outputs: design from $root, files listed in $design, output in $out"

# List the design's files, the cell models and the bench
if ! python3 - "$root" "$out/files.f" "$design" <<'PY'
import json, os, sys
root, listing, design_file = sys.argv[1], sys.argv[2], sys.argv[3]
design = json.load(open(design_file))
files = [os.path.abspath(os.path.join(root, path)) for path in design["files"]]
models = sorted(os.path.abspath(os.path.join("tb/models", name)) for name in os.listdir("tb/models"))
missing = [path for path in files if not os.path.exists(path)]
if missing:
    sys.exit("check_unknown_outputs: missing " + ", ".join(missing))
with open(listing, "w") as handle:
    handle.write("\n".join(files + models + [os.path.abspath("tests/unknown/unknown_outputs_tb.sv")]) + "\n")
PY
then
    echo "0 passed, 1 failed"
    exit 1
fi

# Run from an unknown start in the four-state simulator
echo "check_unknown_outputs: simulating"
timeout 1800 tools/bench_sim.sh "$out/files.f" unknown_outputs_tb 1 "$out/cache" > "$out/sim.log" 2>&1
status=$?
grep '^unknown_outputs:' "$out/sim.log"
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -n 1)
if [ "$status" -ne 0 ] || [ "$result" != "1 passed, 0 failed" ]; then
    echo "check_unknown_outputs: failed with status $status, see $out/sim.log"
    grep -E '^ERROR|Assertion|%Error' "$out/sim.log" | head -n 5
    echo "0 passed, 1 failed"
    exit 1
fi
echo "1 passed, 0 failed"
