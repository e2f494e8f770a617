#!/usr/bin/env python3
"""Power in idle and half rate against full load"""

import argparse
import os
import re
import sys

IDLE_SHARE = 0.15
HALF_SHARE = 0.60
ANNOTATED_SHARE = 0.95
NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"


def read_power(path):
    """Totals, tile lines and annotation counts from a power log."""
    if not os.path.isfile(path):
        raise ValueError("%s is missing" % path)
    text = open(path, errors="replace").read()
    total = re.search(r"^Total\s+%s\s+%s\s+%s\s+%s" % ((NUMBER,) * 4), text, re.M)
    if not total:
        raise ValueError("%s has no power report" % path)
    power = {"internal": float(total.group(1)), "switching": float(total.group(2)),
             "leakage": float(total.group(3)), "total": float(total.group(4))}
    groups = {}
    for name in ("Sequential", "Combinational", "Clock"):
        match = re.search(r"^%s\s+%s\s+%s\s+%s\s+%s" % ((name,) + (NUMBER,) * 4), text, re.M)
        if match:
            groups[name.lower()] = float(match.group(4))
    tiles = {}
    for match in re.finditer(r"^\s*%s\s+%s\s+%s\s+%s\s+(u_tile\d)\s*$" % ((NUMBER,) * 4), text, re.M):
        tiles[match.group(5)] = float(match.group(4))
    annotation = {}
    block = re.search(r"^Annotated.*?\n((?:\S+\s+\d+\s*\n)+)", text, re.M)
    if block:
        for source, count in re.findall(r"^(\S+)\s+(\d+)\s*$", block.group(1), re.M):
            annotation[source] = int(count)
    window = re.search(r"^window: (.*)$", text, re.M)
    return {"power": power, "groups": groups, "tiles": tiles, "annotation": annotation,
            "window": window.group(1) if window else None,
            "parasitics": not re.search(r"^parasitics: none", text, re.M)}


def milliwatts(watts):
    return "%.2f" % (1000.0 * watts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--full", required=True, help="power log of the workload run")
    parser.add_argument("--half", required=True, help="power log of the half-rate run")
    parser.add_argument("--idle", required=True, help="power log of the idle run with the ring alive")
    parser.add_argument("--full-max-mw", type=float, help="the most that full load may take, where a grade sets it")
    arguments = parser.parse_args()

    print("check_power_states: full %s, half %s, idle %s" % (arguments.full, arguments.half, arguments.idle))
    states = {}
    try:
        for name, path in (("full", arguments.full), ("half", arguments.half), ("idle", arguments.idle)):
            states[name] = read_power(path)
    except ValueError as error:
        print("check_power_states: cannot run: %s" % error)
        sys.exit(1)

    # tabulate the three states
    misses = 0
    print("%-5s %9s %9s %9s %9s %9s %9s %9s  (mW)" % (
        "state", "total", "internal", "switching", "leakage", "clock", "tiles", "annotated"))
    for name, state in states.items():
        power = state["power"]
        annotation = state["annotation"]
        counted = sum(annotation.values())
        annotated = (counted - annotation.get("unannotated", 0)) / counted if counted else 0.0
        print("%-5s %9s %9s %9s %9s %9s %9s %8.1f%%" % (
            name, milliwatts(power["total"]), milliwatts(power["internal"]), milliwatts(power["switching"]),
            milliwatts(power["leakage"]), milliwatts(state["groups"].get("clock", 0.0)),
            milliwatts(sum(state["tiles"].values())), 100 * annotated))
        if state["window"]:
            print("      window: %s" % state["window"])
        if annotated < ANNOTATED_SHARE:
            print("MISS  %s: %.1f%% of pins have simulated activity, %.0f%% at least" % (
                name, 100 * annotated, 100 * ANNOTATED_SHARE))
            misses += 1
        if not state["parasitics"]:
            print("MISS  %s: wire loads were left out, so the figure can only inform" % name)
            misses += 1
        if len(state["tiles"]) != 8:
            print("MISS  %s: the log gives %d tile lines, 8 expected" % (name, len(state["tiles"])))
            misses += 1
    full = states["full"]["power"]["total"]
    if full <= 0:
        print("check_power_states: cannot run: full load has no power")
        sys.exit(1)

    # judge the ratios
    for name, limit in (("idle", IDLE_SHARE), ("half", HALF_SHARE)):
        share = states[name]["power"]["total"] / full
        passed = share <= limit
        print("%s  %s is %.1f%% of full load, %.0f%% at most" % ("pass" if passed else "MISS", name, 100 * share,
                                                               100 * limit))
        misses += 0 if passed else 1
        print("FIGURE %s_power_pct %.2f" % (name, 100 * share))
    if arguments.full_max_mw is not None:
        passed = 1000 * full <= arguments.full_max_mw
        print("%s  full load takes %.2f mW, %.1f mW at most" % ("pass" if passed else "MISS", 1000 * full,
                                                              arguments.full_max_mw))
        misses += 0 if passed else 1
    print("FIGURE full_power_mw %.3f" % (1000 * full))
    print("check_power_states: %s" % ("pass" if misses == 0 else "%d misses" % misses))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
