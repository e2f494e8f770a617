#!/usr/bin/env python3
"""Hold delay cells by class of path"""

import argparse
import bisect
import csv
import math
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

EARLY_DERATE = 0.95
LATE_DERATE = 1.05
HOLD_MARGIN = {"top": 3.0, "tile": 6.0}
TILE_CLOCK_SLEW = 10.0


def number(text):
    return None if text in ("", "-") else float(text)


def corner_of(scene):
    return scene.split("_")[-1]


def read_rows(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    for row in rows:
        for key, value in row.items():
            if key not in ("level", "cell", "kind", "master", "mode", "scene", "start", "start_kind", "launch_pin",
                           "launch_tree", "end", "end_kind", "end_pin", "capture_pin", "capture_tree"):
                row[key] = number(value)
    return rows


# read the insertion delay of the tile's clock pins from its timing views
# The views carry it as min_clock_tree_path and max_clock_tree_path arcs, read here at one clock slew.
def tile_insertion(views):
    found = {}
    for corner in ("SS", "FF"):
        path = os.path.join(views, "mlse_tile_%s.lib" % corner)
        if not os.path.isfile(path):
            continue
        text = open(path).read()
        templates = {name: [float(value) for value in index.split(",")]
                     for name, index in re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(\"([^\"]+)\"\)", text)}
        for clock in ("core_clk", "ring_clk"):
            start = text.find('pin("%s")' % clock)
            if start < 0:
                continue
            block = text[start:text.find('pin("', start + 10)]
            for side, template, values in re.findall(
                    r"timing_type : (min|max)_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)", block):
                found[(corner, clock, side)] = interpolate(templates[template], [float(v) for v in values.split(",")],
                                                           TILE_CLOCK_SLEW)
    return found


def interpolate(index, values, at):
    place = min(max(bisect.bisect_left(index, at), 1), len(index) - 1)
    low, high = index[place - 1], index[place]
    return values[place - 1] + (values[place] - values[place - 1]) * (at - low) / (high - low)


def classify(row):
    mode = row["mode"]
    if mode in ("", "-"):
        return "untimed"
    start, end, pin = row["start_kind"], row["end_kind"], row["end_pin"]
    if pin == "SI" or pin.startswith("scan_in") or row["start"].startswith("scan_in"):
        return "scan chain, %s" % mode
    if pin == "ENA":
        return "clock gate enable, %s" % mode
    if start == "port" and end == "register":
        return "input port > register, %s" % mode
    if start == "register" and end == "port":
        return "register > output port, %s" % mode
    if start == "register" and end == "tile":
        return "register > tile pin, %s" % mode
    if start == "tile" and end == "register":
        return "tile pin > register, %s" % mode
    if start == "register" and end == "register":
        if row["launch_tree"] != row["capture_tree"]:
            return "register > register, %s, %s to %s tree" % (mode, row["launch_tree"], row["capture_tree"])
        return "register > register, %s, %s tree" % (mode, row["launch_tree"])
    return "%s > %s, %s" % (start, end, mode)


# move the clock arrivals to the registers themselves, adding the tile's insertion behind a tile pin
def arrivals(row, insertion):
    launch, capture = row["launch_arrival"], row["capture_arrival"]
    corner = corner_of(row["scene"])
    if row["start_kind"] == "tile" and launch is not None:
        clock = row["launch_pin"].split("/")[-1]
        launch += insertion.get((corner, clock, "min"), 0.0) * EARLY_DERATE
    if row["end_kind"] == "tile" and capture is not None:
        clock = row["capture_pin"].split("/")[-1]
        capture += insertion.get((corner, clock, "max"), 0.0) * LATE_DERATE
    return launch, capture


# find the share of a cell that its worst path needs, from the slack that the path would have without its delay cells
# The cells of a path are taken as equal steps, so a path that needs any delay keeps at least one cell.
def needed_share(slack_without, row, margin, delay=None):
    delay = row["delay_cell_delay"] if delay is None else delay
    count = max(1, int(row["delay_cells"] or 1))
    if not delay:
        return 1.0
    missing = max(0.0, margin - slack_without)
    return min(count, math.ceil(missing * count / delay - 1e-9)) / count


# find the share that the functional scenes alone need, each with the delay that the cells give there
def functional_share(row, scenes, margin):
    share = 0.0
    for scene in scenes:
        slack, delay = row.get("slack_" + scene), row.get("delay_" + scene)
        if scene.startswith("shift") or slack is None or not delay:
            continue
        share = max(share, needed_share(slack - delay, row, margin, delay))
    return share


def median(values):
    values = [value for value in values if value is not None]
    return statistics.median(values) if values else None


def decile(values, which):
    values = sorted(value for value in values if value is not None)
    if not values:
        return None
    return values[min(len(values) - 1, int(which * len(values) / 10))]


def show(value, digits=1):
    return "-" if value is None else "%.*f" % (digits, value)


def table(header, lines):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *lines)]
    text = ["  ".join(str(item).rjust(width) if index else str(item).ljust(width)
                      for index, (item, width) in enumerate(zip(line, widths)))
            for line in [header] + lines]
    text.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(text)


def summarize(level, rows, insertion, margin, worst_classes, before):
    scenes = sorted({key[6:] for key in rows[0] if key.startswith("slack_")})
    total = len(rows)
    area_total = sum(row["area"] for row in rows)
    hold_total = sum(1 for row in rows if row["kind"] == "hold")
    print("\n%s: %d delay cells, %d from hold repair and %d port buffers, %.1f um2" %
          (level, total, hold_total, total - hold_total, area_total))

    groups = defaultdict(list)
    for row in rows:
        row["class"] = classify(row)
        row["launch_at"], row["capture_at"] = arrivals(row, insertion)
        groups[row["class"]].append(row)
    if before:
        for row in before.values():
            row["launch_at"], row["capture_at"] = arrivals(row, insertion)
    for row in list(rows) + list((before or {}).values()):
        known = row["launch_at"] is not None and row["capture_at"] is not None
        row["skew_now"] = row["capture_at"] - row["launch_at"] + row["crpr"] if known else None

    # sum up each class
    lines = []
    fixes = []
    for name, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        timed = [row for row in members if row["slack"] is not None]
        skews, nominal, credit, data, withouts, cells, slacks = [], [], [], [], [], [], []
        needed, by_credit, by_arrival, by_function = 0.0, 0.0, 0.0, 0.0
        for row in timed:
            launch, capture = row["launch_at"], row["capture_at"]
            without = row["slack"] - row["delay_cell_delay"]
            share = needed_share(without, row, margin)
            needed += share
            withouts.append(without)
            credit.append(row["crpr"])
            cells.append(row["delay_cell_delay"])
            slacks.append(row["slack"])
            if launch is not None:
                skews.append(capture - launch)
                nominal.append(capture / LATE_DERATE - launch / EARLY_DERATE)
                path = row["data_delay"] - row["delay_cell_delay"]
                if row["start_kind"] == "tile":
                    path -= launch - row["launch_arrival"]
                data.append(path)

                # clock launch and capture at once
                equal = without + max(0.0, capture - launch + row["crpr"])
                by_arrival += share - needed_share(equal, row, margin)

                # credit a port's budget for the tree that it shares with its register
                if "port" in (row["start_kind"], row["end_kind"]) and not row["crpr"]:
                    spread = (capture - capture / LATE_DERATE) + (launch / EARLY_DERATE - launch)
                    by_credit += share - needed_share(without + spread, row, margin)

            # drop hold on D pins in shift mode, where every scan flop takes SI
            if row["mode"] == "shift" and row["end_pin"] not in ("SI", "-") and not row["end_pin"].startswith("scan_in"):
                by_function += max(0.0, share - functional_share(row, scenes, margin))
        ports = sum(1 for row in members if row["kind"] == "port")
        area = sum(row["area"] for row in members)
        scene_mix = Counter(row["scene"] for row in timed).most_common(1)
        lines.append([name, len(members) - ports, ports, "%.1f" % area, "%.1f" % (100.0 * len(members) / total),
                      show(median(skews)), show(median(nominal)), show(median(credit)), show(median(data)),
                      show(median(cells)), show(median(slacks)), show(median(withouts)),
                      scene_mix[0][0] if scene_mix else "-"])
        fixes.append([name, len(members), "%.0f" % needed, "%.0f" % (len(members) - needed), "%.0f" % by_credit,
                      "%.0f" % by_arrival, "%.0f" % by_function])
    print(table(["class", "hold", "port", "um2", "%", "skew", "nominal", "crpr", "data", "cells", "slack", "without",
                 "scene"], lines))
    print("Medians in ps. skew: capture less launch clock arrival at the registers; nominal: the same without the 5% "
          "derates; crpr: credit for the shared clock path; data: data path without delay cells; cells: their delay "
          "on the path; slack: worst hold slack through the cell; without: that slack without the delay cells")

    # estimate what a fix at each cause could save
    print("\n%s: cells needed on the extracted paths with %.0f ps in hand, and what each fix could save" % (level, margin))
    print(table(["class", "cells", "needed", "surplus", "port credit", "equal arrivals", "no shift D"], fixes))
    print("Estimates from the worst path of each cell, whose delay cells count as equal steps. surplus: cells that "
          "the path does not need; port credit: a port budget with credit for the shared tree, at most the derate "
          "spread; equal arrivals: launch and capture clocked at once; no shift D: no hold check on D pins in shift "
          "mode. The savings come out of the needed cells and do not add up across fixes.")

    # compare the cells that an earlier stage had placed
    if before:
        lines = []
        for name, members in sorted(groups.items(), key=lambda item: -len(item[1])):
            timed = [row for row in members if row["slack"] is not None]
            pairs = [(before[row["cell"]], row) for row in timed
                     if row["cell"] in before and before[row["cell"]]["slack"] is not None]
            later = [row for row in timed if row["cell"] not in before]
            early_need = sum(needed_share(row["slack"] - row["delay_cell_delay"], row, margin) for _, row in pairs)
            late_need = sum(needed_share(row["slack"] - row["delay_cell_delay"], row, margin) for row in later)
            lines.append([name, len(pairs), "%.0f" % early_need, len(later), "%.0f" % late_need,
                          show(median([earlier["slack"] for earlier, row in pairs])),
                          show(median([row["slack"] for earlier, row in pairs])),
                          show(median([earlier["slack"] - earlier["delay_cell_delay"] for earlier, row in pairs])),
                          show(median([row["slack"] - row["delay_cell_delay"] for earlier, row in pairs])),
                          show(median([row["skew_now"] - earlier["skew_now"] for earlier, row in pairs
                                       if row["skew_now"] is not None and earlier["skew_now"] is not None]))])
        print("\n%s: cells placed by the earlier stage and after it, with the timing of the earlier ones then and now"
              % level)
        print(table(["class", "earlier", "needed", "later", "needed", "slack then", "slack now", "without then",
                     "without now", "skew change"], lines))

    # show the clock arrivals behind the largest classes
    for name, members in sorted(groups.items(), key=lambda item: -len(item[1]))[:worst_classes]:
        timed = [row for row in members if row["launch_at"] is not None]
        if not timed:
            continue
        print("\n%s, %s: %d cells on paths to %d endpoints from %d startpoints" %
              (level, name, len(members), len({row["end"] for row in members}), len({row["start"] for row in members})))
        by_scene = defaultdict(list)
        for row in timed:
            by_scene[row["scene"]].append(row)
        lines = []
        for scene, chosen in sorted(by_scene.items(), key=lambda item: -len(item[1])):
            launches = [row["launch_at"] for row in chosen]
            captures = [row["capture_at"] for row in chosen]
            lines.append([scene, len(chosen), "%s / %s / %s" % tuple(show(decile(launches, part)) for part in (1, 5, 9)),
                          "%s / %s / %s" % tuple(show(decile(captures, part)) for part in (1, 5, 9)),
                          show(median([row["crpr"] for row in chosen]))])
        print(table(["scene", "cells", "launch p10 / p50 / p90", "capture p10 / p50 / p90", "crpr"], lines))
        pins = Counter(row["launch_pin"] for row in timed).most_common(2)
        print("launch clock pins: " + ", ".join("%s (%d)" % pin for pin in pins))
        pins = Counter(row["capture_pin"] for row in timed).most_common(2)
        print("capture clock pins: " + ", ".join("%s (%d)" % pin for pin in pins))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="the paths written by hold_cells.tcl, one file a level")
    parser.add_argument("--tile-views", default="build/mlse_tile/views", help="folder of the tile's timing views")
    parser.add_argument("--worst", type=int, default=3, help="classes whose clock arrivals are shown")
    parser.add_argument("--before", nargs="*", default=[],
                        help="the same level's paths at an earlier stage, to compare the cells placed by then")
    arguments = parser.parse_args()

    insertion = tile_insertion(arguments.tile_views)
    if insertion:
        print("hold_cells: tile insertion at %.0f ps slew: %s" % (TILE_CLOCK_SLEW, ", ".join(
            "%s %s %s %.1f" % (corner, clock, side, value) for (corner, clock, side), value in sorted(insertion.items()))))
    else:
        print("hold_cells: no tile views in %s, so tile pins count from the tile's clock pins" % arguments.tile_views)
    earlier = {}
    for path in arguments.tables + arguments.before:
        if not os.path.isfile(path):
            print("hold_cells: cannot run: %s is missing" % path)
            sys.exit(1)
    for path in arguments.before:
        print("hold_cells: reading %s" % path)
        rows = read_rows(path)
        if rows:
            earlier[rows[0]["level"]] = {row["cell"]: row for row in rows}
    for path in arguments.tables:
        print("hold_cells: reading %s" % path)
        rows = read_rows(path)
        if not rows:
            print("hold_cells: %s holds no delay cell" % path)
            sys.exit(1)
        level = rows[0]["level"]
        summarize(level, rows, insertion, HOLD_MARGIN.get(level, 0.0), arguments.worst, earlier.get(level))


if __name__ == "__main__":
    main()
