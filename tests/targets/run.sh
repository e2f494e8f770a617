#!/usr/bin/env bash
# Target checks on bad inputs

set -u
cd "$(dirname "$0")/../.."

here=tests/targets
out=build/targets/bad
tile_def=${BAD_TILE_DEF:-build/mlse_tile/5_place.def}
top_def=${BAD_TOP_DEF:-build/mlse_top/5_place.def}
tile_lef=${BAD_TILE_LEF:-build/mlse_tile/views/mlse_tile.lef}
tile_early=${BAD_TILE_EARLY:-build/signoff/mlse_tile_1ghz.early}
top_early=${BAD_TOP_EARLY:-build/signoff/mlse_top_1ghz.placed-early}
mkdir -p "$out"

passed=0
failed=0

# Run one check and expect it to exit 1 with the given line in its output
expect_miss() {
    local name=$1 pattern=$2 log=$out/$1.log status
    shift 2
    echo "test_targets: $name"
    "$@" > "$log" 2>&1
    status=$?
    if [ "$status" -eq 1 ] && grep -qE "$pattern" "$log"; then
        echo "test_targets: $name: pass, $(grep -m1 -E "$pattern" "$log")"
        passed=$((passed + 1))
    else
        echo "test_targets: $name: FAIL (exit $status, no line matching '$pattern'), see $log"
        tail -n 5 "$log"
        failed=$((failed + 1))
    fi
}

# Spoil copies of the placed layouts
echo "test_targets: writing bad copies of $tile_def and $top_def"
if ! python3 $here/bad_defs.py --tile-def "$tile_def" --top-def "$top_def" --out "$out"; then
    echo "test_targets: the placed layouts are needed for the DEF cases"
fi

expect_miss utilization_dense "^MISS  tile utilization" \
    python3 scripts/check_utilization.py --tile-def $out/tile_dense.def --top-def "$top_def" --tile-lef "$tile_lef"
expect_miss utilization_channel "^MISS  .* channels between tiles, the widest" \
    python3 scripts/check_utilization.py --tile-def "$tile_def" --top-def $out/top_wide.def --tile-lef "$tile_lef"
expect_miss utilization_missing "cannot run: .* is missing" \
    python3 scripts/check_utilization.py --tile-def $out/none.def --top-def "$top_def" --tile-lef "$tile_lef"

expect_miss vt_slvt "^MISS  SLVT is" \
    python3 scripts/check_vt.py --tile-def $out/tile_slvt.def --top-def "$top_def"
expect_miss vt_missing "cannot run: .* is missing" \
    python3 scripts/check_vt.py --tile-def "$tile_def" --top-def $out/none.def

expect_miss gating_bypassed "^MISS  block: at least 95%" \
    python3 scripts/check_clock_gating.py --tile-def $out/tile_ungated.def --top-def "$top_def"
expect_miss gating_missing "cannot run: .* is missing" \
    python3 scripts/check_clock_gating.py --tile-def $out/none.def --top-def "$top_def"

expect_miss latency_late "^MISS  latency 39 core cycles" \
    python3 scripts/check_latency.py $here/latency_late.log
expect_miss latency_failed_run "^MISS  the run ends with BENCH PASS" \
    python3 scripts/check_latency.py $here/latency_failed.log
expect_miss latency_missing "cannot run: .* is missing" \
    python3 scripts/check_latency.py $out/none.log

expect_miss power_idle "^MISS  idle is" \
    python3 scripts/check_power_states.py --full $here/power_full.log --half $here/power_half.log \
    --idle $here/power_idle.log
expect_miss power_over_cap "^MISS  full load takes 100.00 mW, 90.0 mW at most" \
    python3 scripts/check_power_states.py --full $here/power_full.log --half $here/power_half.log \
    --idle $here/power_idle.log --full-max-mw 90
expect_miss power_missing "cannot run: .* is missing" \
    python3 scripts/check_power_states.py --full $here/power_full.log --half $out/none.log --idle $here/power_idle.log
expect_miss power_no_netlist "cannot run: .* missing" \
    python3 scripts/power_states.py --tile-netlist $out/none.v --out $out/power
expect_miss power_no_sources "cannot run: .*mlse_top.func.sdc.* missing" \
    python3 scripts/power_states.py --sources $out/none --out $out/power

# constraints without the grade files
rm -rf "$out/no_grade" && mkdir -p "$out/no_grade/constraints"
cp constraints/mlse_t* "$out/no_grade/constraints/"
expect_miss power_no_grade "cannot run: .*grade_1ghz.sdc.* missing" \
    python3 scripts/power_states.py --grade 1ghz --sources $out/no_grade --out $out/power

expect_miss ir_sum "^MISS  VSS drops 3.050%" \
    python3 scripts/check_ir_drop.py --tile $here/ir_tile.json --top $here/ir_top.json --full-power $here/power_full.log
expect_miss ir_tile_as_top "cannot run: .* counts no tile power" \
    python3 scripts/check_ir_drop.py --tile $here/ir_tile.json --top $here/ir_tile.json --full-power $here/power_full.log
expect_miss ir_not_run "cannot run: .* has no ir check" \
    python3 scripts/check_ir_drop.py --tile $tile_early/report.json --top $here/ir_top.json \
    --full-power $here/power_full.log

# Placed netlists without a clock tree or parasitics miss both setup and hold
expect_miss flat_placed "^MISS  setup slack" \
    python3 scripts/check_flat_timing.py --tile-out $tile_early \
    --top-out $top_early --no-parasitics --modes func --corners SS --jobs 1 \
    --timer "${FLAT_TIMER:-openroad}" --out $out/flat
expect_miss flat_no_parasitics "cannot run: .*spef is missing" \
    python3 scripts/check_flat_timing.py --tile-out $tile_early \
    --top-out $top_early --out $out/flat
expect_miss flat_no_constraints "cannot run: .*mlse_tile.crossings.tcl is missing" \
    python3 scripts/check_flat_timing.py --tile-out $tile_early \
    --top-out $top_early --no-parasitics --constraints $out/none --out $out/flat
expect_miss flat_no_grade "cannot run: .*grade_830mhz.sdc is missing" \
    python3 scripts/check_flat_timing.py --tile-out $tile_early --top-out $top_early --no-parasitics \
    --grade 830mhz --constraints $out/no_grade/constraints --out $out/flat

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
