#!/usr/bin/env python3
"""Flat timing of the block against each level's own"""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import shlex
import subprocess
import sys

MODES = ("func", "shift", "capture")
PORT_GROUPS = ("input_ports", "output_ports")
CORNERS = ("SS", "TT", "FF")

# A capture cycle is no mode of the specification, so its slack is listed for the test program and not judged.
LISTED_MODES = ("capture",)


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
        "FLAT_SDC": sdc_list(arguments, mode),
        "FLAT_CROSSINGS": os.path.normpath(os.path.join(arguments.constraints, "mlse_tile.crossings.tcl")),
        "FLAT_CAPTURE_LIST": capture_list(arguments, corner),
    })
    environment.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    command = shlex.split(arguments.timer) + ["-exit", "scripts/flat_timing.tcl"]
    if mode == "capture" and os.path.exists(environment["FLAT_CAPTURE_LIST"]):
        os.remove(environment["FLAT_CAPTURE_LIST"])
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
    for kind, value in re.findall(r"^flat_timing: scan_en must (change|wait) (-?\d+\.\d+) ps", text, re.M):
        found["scan_en_" + kind] = float(value)
    return mode, corner, status, found, errors, log


def sdc_path(arguments, mode):
    return os.path.normpath(os.path.join(arguments.constraints, "mlse_top.%s.sdc" % mode))


def sdc_list(arguments, mode):
    """The mode's constraints, behind the grade's file where the mode reads the period."""
    files = [sdc_path(arguments, mode)]
    if mode == "func":
        files.insert(0, os.path.normpath(os.path.join(arguments.constraints, "grade_%s.sdc" % arguments.grade)))
    return " ".join(files)


def capture_list(arguments, corner):
    return os.path.join(arguments.out, "capture_%s_hold.tsv" % corner)


def capture_group(row):
    endpoint, startpoint = row["endpoint"], row["startpoint"]
    if "/" not in endpoint:
        return "output ports"
    if "/" not in startpoint:
        return "input ports"
    if endpoint.endswith("/SI"):
        return "scan inputs"
    tile = re.match(r"(u_tile\d+)/", endpoint)
    if row["launch_tree"] != row["capture_tree"]:
        return "%s between trees" % (tile.group(1) if tile else "top")
    return "tiles within a tree" if tile else "top within a tree"


def read_capture(path):
    """The endpoints of one corner that miss hold in capture, as rows with their group."""
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    for row in rows:
        row["slack_ps"] = float(row["slack_ps"])
        row["group"] = capture_group(row)
    return rows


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
    parser.add_argument("--constraints", default="constraints",
                        help="the folder of the top's mode constraints and the tile's crossing list")
    parser.add_argument("--grade", choices=["830mhz", "1ghz"], default="1ghz",
                        help="the speed grade, whose constraints file the functional mode reads first")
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
    print("check_flat_timing: grade %s" % arguments.grade)
    if os.path.normpath(arguments.constraints) != "constraints":
        print("check_flat_timing: constraints from %s" % arguments.constraints)
    missing = [path for path in netlists if not os.path.isfile(path)]
    spefs = {}
    if not arguments.no_parasitics:
        for corner in arguments.corners:
            spefs[corner] = [arguments.tile_spef or os.path.join(arguments.tile_out, "parasitics", "%s.spef" % corner),
                             arguments.top_spef or os.path.join(arguments.top_out, "parasitics", "%s.spef" % corner)]
            missing += [path for path in spefs[corner] if not os.path.isfile(path)]
    missing += [path for path in [name for mode in arguments.modes for name in sdc_list(arguments, mode).split()]
                + [os.path.join(arguments.constraints, "mlse_tile.crossings.tcl")] if not os.path.isfile(path)]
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
        if mode in LISTED_MODES:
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

    # list the endpoints that miss hold in capture, by group
    capture_corners = [corner for mode, corner in sessions if mode == "capture" and results[(mode, corner)][0] == 0]
    endpoints = {}
    for corner in capture_corners:
        path = capture_list(arguments, corner)
        try:
            rows = read_capture(path)
        except (OSError, ValueError, KeyError) as error:
            print("MISS  capture at %s left no readable endpoint list: %s" % (corner, error))
            misses += 1
            continue
        print("check_flat_timing: capture at %s, %d endpoints miss hold (%s)" % (corner, len(rows), path))
        found = results[("capture", corner)][1]
        if "scan_en_change" in found and "scan_en_wait" in found:
            print("FIGURE capture_scan_en_lead_%s_ps %.1f" % (corner, found["scan_en_change"]))
            print("FIGURE capture_scan_en_wait_%s_ps %.1f" % (corner, found["scan_en_wait"]))
        else:
            print("MISS  capture at %s did not time scan_en" % corner)
            misses += 1
        untraced = [row["endpoint"] for row in rows
                    if "ports" not in row["group"] and "none" in (row["launch_tree"], row["capture_tree"])]
        if untraced:
            print("MISS  capture at %s: %d register paths pass neither clock mux, so their trees are unknown, "
                  "first %s" % (corner, len(untraced), untraced[0]))
            misses += 1
        for row in rows:
            entry = endpoints.setdefault(row["endpoint"], dict(row, slacks={}))
            entry["slacks"][corner] = row["slack_ps"]
            if row["slack_ps"] <= min(entry["slacks"].values()):
                entry.update(startpoint=row["startpoint"], launch_tree=row["launch_tree"],
                             capture_tree=row["capture_tree"])
    if capture_corners:
        groups = {}
        for entry in endpoints.values():
            groups.setdefault(entry["group"], []).append(entry)
        order = sorted(groups, key=lambda group: (not group.endswith("between trees"), group.startswith("top"),
                                                  "ports" in group, group))
        print("capture hold misses by group, listed and not judged (ps)")
        print("%-22s" % "group" + "".join("%10s %8s" % (corner + " misses", "worst") for corner in capture_corners)
              + "  in the crossing list")
        for group in order:
            members = groups[group]
            line = "%-22s" % group
            for corner in capture_corners:
                slacks = [entry["slacks"][corner] for entry in members if corner in entry["slacks"]]
                line += "%10d %8s" % (len(slacks), text(min(slacks)) if slacks else "-")
            line += "  %d" % sum(entry["crossing_list"] == "1" for entry in members)
            print(line)
        for group in order:
            entry = min(groups[group], key=lambda entry: min(entry["slacks"].values()))
            corner = min(entry["slacks"], key=entry["slacks"].get)
            print("CAPTURE %s: worst %s from %s, %.1f ps at %s" % (
                group, entry["endpoint"], entry["startpoint"], entry["slacks"][corner], corner))
        for corner in capture_corners:
            slacks = [entry["slacks"][corner] for entry in endpoints.values() if corner in entry["slacks"]]
            print("FIGURE capture_hold_misses_%s %d" % (corner, len(slacks)))
            if slacks:
                print("FIGURE capture_hold_slack_%s_ps %.1f" % (corner, min(slacks)))

        # write the whole list, one row an endpoint, worst first in each group
        table = os.path.join(arguments.out, "capture_hold.csv")
        with open(table, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["group", "endpoint", "startpoint", "launch_tree", "capture_tree", "crossing_list"]
                            + ["slack_%s_ps" % corner for corner in capture_corners])
            for group in order:
                for entry in sorted(groups[group], key=lambda entry: min(entry["slacks"].values())):
                    writer.writerow([group, entry["endpoint"], entry["startpoint"], entry["launch_tree"],
                                     entry["capture_tree"], "yes" if entry["crossing_list"] == "1" else "no"]
                                    + [text(entry["slacks"].get(corner)) for corner in capture_corners])
        print("check_flat_timing: %d capture endpoints written to %s" % (len(endpoints), table))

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
