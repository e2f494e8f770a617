#!/usr/bin/env python3
"""Flat timing of the block against each level's own"""

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

MODES = ("func", "shift")
PORT_GROUPS = ("input_ports", "output_ports")
CORNERS = ("SS", "TT", "FF")


def run_session(arguments, mode, corner, netlists, spefs):
    log = os.path.join(arguments.out, "%s_%s.log" % (mode, corner))
    environment = dict(os.environ)
    environment.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_TILE_NETLIST": netlists[0],
        "FLAT_TOP_NETLIST": netlists[1],
        "FLAT_TILE_SPEF": spefs[0] if spefs else "",
        "FLAT_TOP_SPEF": spefs[1] if spefs else "",
        "FLAT_SDC": os.path.join("constraints", "mlse_top.%s.sdc" % mode),
    })
    environment.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    command = shlex.split(arguments.timer) + ["-exit", "scripts/flat_timing.tcl"]
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timed out"
    text = open(log, errors="replace").read()
    found = {}
    for group, side, value in re.findall(r"^Path Group: (.+?)\s*\nPath Type: (max|min)\n.*?^\s*(-?\d+(?:\.\d+)?)\s+slack",
                                         text, re.M | re.S):
        kind = ("ports_" if group in PORT_GROUPS else "") + ("setup" if side == "max" else "hold")
        found[kind] = min(found.get(kind, float(value)), float(value))
        found.setdefault("groups", []).append((group, side, float(value)))
    errors = re.findall(r"^\[ERROR.*$|^Error.*$", text, re.M)
    clocks = {}
    for clock, low, high, skew in re.findall(
            r"^Clock (\S+)\s*\nrise -> rise\n.*?^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+) latency\s*\n\s*(-?\d+\.\d+) skew",
            text, re.M | re.S):
        clocks[clock] = (float(low), float(high), float(skew))
    found["clocks"] = clocks
    return mode, corner, status, found, errors, log


def level_figures(path):
    if not path or not os.path.isfile(path):
        return None
    return json.load(open(path)).get("figures", {})


def level_slack(figures, side, mode, corner):
    if figures is None:
        return None
    value = figures.get("%s_slack_%s_%s_ns" % (side, mode, corner))
    if isinstance(value, dict):
        value = value.get("value")
    return None if value is None else 1000.0 * float(value)


def text(value):
    return "-" if value is None else "%.1f" % value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-out", default="build/signoff/mlse_tile", help="the tile's sign-off folder")
    parser.add_argument("--top-out", default="build/signoff/mlse_top", help="the top's sign-off folder")
    parser.add_argument("--tile-netlist", help="default: TILE_OUT/layout/final.v")
    parser.add_argument("--top-netlist", help="default: TOP_OUT/layout/final.v")
    parser.add_argument("--tile-spef", help="one SPEF for every corner; default: TILE_OUT/parasitics/CORNER.spef")
    parser.add_argument("--top-spef", help="one SPEF for every corner; default: TOP_OUT/parasitics/CORNER.spef")
    parser.add_argument("--no-parasitics", action="store_true", help="time with ideal wires; never a pass")
    parser.add_argument("--modes", nargs="*", default=list(MODES))
    parser.add_argument("--corners", nargs="*", default=list(CORNERS))
    parser.add_argument("--timer", default="openroad", help="the command that runs the Tcl script")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", default="build/targets/flat_timing")
    arguments = parser.parse_args()

    netlists = [arguments.tile_netlist or os.path.join(arguments.tile_out, "layout", "final.v"),
                arguments.top_netlist or os.path.join(arguments.top_out, "layout", "final.v")]
    print("check_flat_timing: tile %s, top %s" % tuple(netlists))
    missing = [path for path in netlists if not os.path.isfile(path)]
    spefs = {}
    if not arguments.no_parasitics:
        for corner in arguments.corners:
            spefs[corner] = [arguments.tile_spef or os.path.join(arguments.tile_out, "parasitics", "%s.spef" % corner),
                             arguments.top_spef or os.path.join(arguments.top_out, "parasitics", "%s.spef" % corner)]
            missing += [path for path in spefs[corner] if not os.path.isfile(path)]
    missing += [path for path in ("constraints/mlse_top.%s.sdc" % mode for mode in arguments.modes)
                if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print("check_flat_timing: cannot run: %s is missing" % path)
        sys.exit(1)
    os.makedirs(arguments.out, exist_ok=True)

    # time every mode and corner, one session each
    sessions = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_session, arguments, mode, corner, netlists, spefs.get(corner))
                   for mode, corner in sessions]
        for future in concurrent.futures.as_completed(futures):
            mode, corner, status, found, errors, log = future.result()
            results[(mode, corner)] = (status, found, errors, log)
            print("check_flat_timing: %s at %s done (exit %s, %s)" % (mode, corner, status, log))

    # compare with each level's own figures
    tile = level_figures(os.path.join(arguments.tile_out, "report.json"))
    top = level_figures(os.path.join(arguments.top_out, "report.json"))
    for name, figures in (("tile", tile), ("top", top)):
        if figures is None:
            print("note: the %s has no sign-off report.json, so its own slack is not shown" % name)
    print("%-6s %-3s %10s %10s %10s %10s %10s %10s %10s %10s  (ps)" % (
        "mode", "", "flat setup", "tile", "top", "flat hold", "tile", "top", "port setup", "port hold"))
    misses = 0
    worst = {"setup": None, "hold": None}
    for mode, corner in sessions:
        status, found, errors, log = results[(mode, corner)]
        print("%-6s %-3s %10s %10s %10s %10s %10s %10s %10s %10s" % (
            mode, corner, text(found.get("setup")), text(level_slack(tile, "setup", mode, corner)),
            text(level_slack(top, "setup", mode, corner)), text(found.get("hold")),
            text(level_slack(tile, "hold", mode, corner)), text(level_slack(top, "hold", mode, corner)),
            text(found.get("ports_setup")), text(found.get("ports_hold"))))
        if status != 0 or "setup" not in found or "hold" not in found or errors:
            print("MISS  %s at %s did not run through: exit %s, %s" % (
                mode, corner, status, errors[0] if errors else "no slack reported"))
            misses += 1
            continue
        for side in ("setup", "hold"):
            if worst[side] is None or found[side] < worst[side]:
                worst[side] = found[side]
            if found[side] < 0:
                groups = ", ".join("%s %.1f" % (group, value) for group, kind, value in found["groups"]
                                   if value < 0 and group not in PORT_GROUPS and (kind == "max") == (side == "setup"))
                print("MISS  %s slack %.1f ps in %s at %s (%s), see %s" % (side, found[side], mode, corner, groups, log))
                misses += 1
    # clock insertion and skew across both levels, recorded with no limit of its own
    for mode, corner in sessions:
        status, found, errors, log = results[(mode, corner)]
        clocks = found.get("clocks", {})
        if not clocks:
            print("MISS  %s at %s reported no clock insertion, see %s" % (mode, corner, log))
            misses += 1
        for clock, (low, high, skew) in sorted(clocks.items()):
            print("FIGURE clock_%s_%s_%s_insertion_ps %.1f %.1f" % (mode, corner, clock, low, high))
            print("FIGURE clock_%s_%s_%s_skew_ps %.1f" % (mode, corner, clock, skew))
    if arguments.no_parasitics:
        print("MISS  timed without parasitics, so this run can only inform")
        misses += 1
    for side in ("setup", "hold"):
        if worst[side] is not None:
            print("FIGURE flat_%s_slack_ps %.1f" % (side, worst[side]))
    print("check_flat_timing: %s" % ("pass" if misses == 0 else "%d misses" % misses))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
