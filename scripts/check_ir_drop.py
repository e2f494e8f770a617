#!/usr/bin/env python3
"""Static IR drop of tile and top together"""

import argparse
import json
import os
import re
import sys

LIMIT_PCT = 3.0
LOAD_FACTOR = 1.25
RAILS = ("VDD", "VSS")


def level_drops(path, name):
    """Each rail's drop in percent of the supply at the workload's power, from a sign-off report."""
    if not os.path.isfile(path):
        raise ValueError("%s is missing" % path)
    report = json.load(open(path))
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError("%s has no ir check; it was not run" % path)
    if check.get("status") not in ("pass", "fail"):
        raise ValueError("the ir check of %s ended as %s" % (path, check.get("status")))
    print("%s: %s, verdict %s, ir %s" % (name, path, report.get("verdict"), check["status"]))

    # take each rail's item, else the rail's figure, else the worst figure for every rail
    drops = {}
    for item in check.get("items", []):
        rail = next((rail for rail in RAILS if re.search(r"\b%s\b" % rail, item.get("name", ""))), None)
        value = re.search(r"(-?\d+(?:\.\d+)?)\s*%", item.get("text", ""))
        if rail and value:
            drops[rail] = max(drops.get(rail, 0.0), float(value.group(1)))
            print("  %s" % item.get("text", "").strip())
    figures = dict(report.get("figures", {}))
    figures.update(check.get("figures", {}))
    for rail in RAILS:
        key = "ir_drop_%s_pct" % rail
        if rail not in drops and key in figures:
            drops[rail] = float(figures[key])
    if len(drops) < len(RAILS):
        if "ir_drop_pct" not in figures:
            raise ValueError("%s gives no ir_drop_pct" % path)
        worst = float(figures["ir_drop_pct"])
        for rail in RAILS:
            if rail not in drops:
                print("  %s: no figure of its own, so the worst rail's %.3f%% stands for it" % (rail, worst))
                drops[rail] = worst
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="the tile's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    arguments = parser.parse_args()

    print("check_ir_drop: tile %s, top %s" % (arguments.tile, arguments.top))
    try:
        tile = level_drops(arguments.tile, "tile")
        top = level_drops(arguments.top, "top")
    except (ValueError, json.JSONDecodeError) as error:
        print("check_ir_drop: cannot run: %s" % error)
        sys.exit(1)

    # add the levels and scale to 1.25 times full load
    # The drop of a resistive grid is linear in its current, so the workload's drop scales with the load.
    misses = 0
    worst = 0.0
    print("rail   tile %%   top %%   sum %%   at %.2fx %%   limit %%" % LOAD_FACTOR)
    for rail in RAILS:
        total = tile[rail] + top[rail]
        scaled = LOAD_FACTOR * total
        worst = max(worst, scaled)
        print("%-5s %7.3f %7.3f %7.3f %12.3f %9.1f" % (rail, tile[rail], top[rail], total, scaled, LIMIT_PCT))
        passed = scaled <= LIMIT_PCT
        print("%s  %s drops %.3f%% at %.2f times full load, %.1f%% at most" % (
            "pass" if passed else "MISS", rail, scaled, LOAD_FACTOR, LIMIT_PCT))
        misses += 0 if passed else 1
    print("FIGURE ir_drop_scaled_pct %.3f" % worst)
    print("check_ir_drop: %s" % ("pass" if misses == 0 else "%d misses" % misses))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
