#!/usr/bin/env python3
"""Static IR drop of tile and top together at 1.25 times full load"""

import argparse
import json
import os
import re
import sys

LIMIT_PCT = 3.0
LOAD_FACTOR = 1.25
RAILS = ("VDD", "VSS")
NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"


def figure(figures, name):
    value = figures.get(name)
    if isinstance(value, dict):
        value = value.get("value")
    return None if value is None else float(value)


def level_drops(path, name):
    """Each rail's drop in percent of the supply, and the power that sign-off computed it at."""
    if not os.path.isfile(path):
        raise ValueError("%s is missing" % path)
    report = json.load(open(path))
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError("%s has no ir check; it was not run" % path)
    if check.get("status") not in ("pass", "fail"):
        raise ValueError("the ir check of %s ended as %s" % (path, check.get("status")))
    print("%s: %s, verdict %s, ir %s" % (name, path, report.get("verdict"), check["status"]))

    # take each rail's item, else the worst figure for every rail
    drops = {}
    for item in check.get("items", []):
        rail = next((rail for rail in RAILS if re.search(r"\b%s\b" % rail, item.get("name", ""))), None)
        value = re.search(r"%s\s*%%" % NUMBER, item.get("text", ""))
        if rail and value:
            drops[rail] = max(drops.get(rail, 0.0), float(value.group(1)))
            print("  %s: %s" % (item["name"], item.get("text", "").strip()))
    figures = dict(report.get("figures", {}))
    figures.update(check.get("figures", {}))
    worst = figure(figures, "ir_drop_pct")
    for rail in RAILS:
        if rail not in drops:
            if worst is None:
                raise ValueError("%s gives no drop for %s" % (path, rail))
            print("  %s: no item of its own, so the worst rail's %.3f%% stands for it" % (rail, worst))
            drops[rail] = worst
    power = figure(report.get("figures", {}), "power_mw")
    if not power:
        raise ValueError("%s gives no power_mw, so its drop cannot be scaled" % path)
    macros = figure(report.get("figures", {}), "macro_power_mw") or 0.0
    print("  at %.3f mW, the power of the sign-off window, %.3f mW of it in macros" % (power, macros))
    return drops, power, macros


def full_load(path):
    """The block's and each tile's power at full load, from the workload's power log, in mW."""
    if not os.path.isfile(path):
        raise ValueError("%s is missing" % path)
    text = open(path, errors="replace").read()
    total = re.search(r"^Total\s+%s\s+%s\s+%s\s+%s" % ((NUMBER,) * 4), text, re.M)
    tiles = [float(match.group(4)) for match in
             re.finditer(r"^\s*%s\s+%s\s+%s\s+%s\s+u_tile\d\s*$" % ((NUMBER,) * 4), text, re.M)]
    if not total or not tiles:
        raise ValueError("%s has no block total or no tile lines" % path)
    if re.search(r"^parasitics: none", text, re.M):
        raise ValueError("%s left the wire loads out" % path)
    return 1000.0 * float(total.group(4)), 1000.0 * max(tiles)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="the tile's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--full-power", required=True, help="the workload's power log from power_states.py")
    arguments = parser.parse_args()

    print("check_ir_drop: tile %s, top %s, full load %s" % (arguments.tile, arguments.top, arguments.full_power))
    try:
        tile, tile_power, _ = level_drops(arguments.tile, "tile")
        top, top_power, top_macros = level_drops(arguments.top, "top")
        block_full, tile_full = full_load(arguments.full_power)
        if top_macros <= 0:
            raise ValueError("%s counts no tile power, so its drop leaves the tiles' current out" % arguments.top)
    except (ValueError, json.JSONDecodeError) as error:
        print("check_ir_drop: cannot run: %s" % error)
        sys.exit(1)

    # scale each level to full load
    # Sign-off judges the workload's full-load window, so the scale comes out near 1; it corrects the small
    # difference from the power states' own reading, since a resistive grid's drop grows with its current. The top's
    # run counts each tile at the tile's own run's power.
    tile_scale = tile_full / tile_power
    top_scale = block_full / top_power
    print("full load: tile %.3f mW (%.2f times its sign-off power), block %.3f mW (%.2f times the top's)" % (
        tile_full, tile_scale, block_full, top_scale))

    # add the levels at 1.25 times full load
    misses = 0
    worst = 0.0
    print("rail   tile %%   top %%   at %.2fx full load: tile %%   top %%   sum %%   limit %%" % LOAD_FACTOR)
    for rail in RAILS:
        tile_drop = LOAD_FACTOR * tile_scale * tile[rail]
        top_drop = LOAD_FACTOR * top_scale * top[rail]
        total = tile_drop + top_drop
        worst = max(worst, total)
        print("%-5s %7.3f %7.3f %25.3f %7.3f %7.3f %9.1f" % (rail, tile[rail], top[rail], tile_drop, top_drop, total,
                                                          LIMIT_PCT))
        passed = total <= LIMIT_PCT
        print("%s  %s drops %.3f%% at %.2f times full load, %.1f%% at most" % (
            "pass" if passed else "MISS", rail, total, LOAD_FACTOR, LIMIT_PCT))
        misses += 0 if passed else 1
    print("FIGURE ir_drop_full_load_pct %.3f" % worst)
    print("check_ir_drop: %s" % ("pass" if misses == 0 else "%d misses" % misses))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
