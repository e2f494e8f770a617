#!/usr/bin/env python3
"""Tile utilization and top channel widths"""

import argparse
import glob
import os
import re
import sys

TILE_UTILIZATION = 0.58
UTILIZATION_SPAN = 0.03
CHANNEL_UM = 12.0
TILE_COUNT = 8
PHYSICAL_ONLY = ("FILLER", "DECAP")


class Report:
    def __init__(self, name):
        self.name = name
        self.misses = 0

    def check(self, passed, text):
        print(("pass  " if passed else "MISS  ") + text)
        if not passed:
            self.misses += 1

    def fail(self, text):
        print("%s: %s" % (self.name, text))
        sys.exit(1)


def read_lef(paths):
    sizes = {}
    sites = {}
    for path in paths:
        block = None
        kind = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                block, kind = words[1], words[0]
            elif block and len(words) >= 4 and words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
                (sizes if kind == "MACRO" else sites)[block] = size
            elif block and words[:2] == ["END", block]:
                block = None
    return sizes, sites


def read_def(path):
    design = {"rows": [], "components": []}
    section = None
    pending = ""
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    design["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("ROW "):
                    words = line.split()
                    design["rows"].append({"site": words[2], "sites": int(words[7]), "step": int(words[11])})
                elif line.startswith("COMPONENTS"):
                    section = "COMPONENTS"
                continue
            if line.startswith("END COMPONENTS"):
                break
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            item, pending = pending, ""
            words = item.split()
            if len(words) < 3 or words[0] != "-":
                continue
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", item)
            design["components"].append({
                "name": words[1].replace("\\", ""), "master": words[2],
                "at": (int(place.group(2)), int(place.group(3))) if place else None,
                "orient": place.group(4) if place else None,
            })
    if "units" not in design or "die" not in design:
        raise ValueError("no UNITS or DIEAREA line")
    return design


def check_tile(path, sizes, sites, report):
    design = read_def(path)
    units = design["units"]
    core = 0.0
    for row in design["rows"]:
        if row["site"] not in sites:
            report.fail("site %s of %s has no size in the LEF files" % (row["site"], path))
        core += row["sites"] * row["step"] / units * sites[row["site"]][1]
    if core <= 0:
        report.fail("%s has no rows" % path)

    # sum the cell area, taps included
    area = 0.0
    unknown = set()
    counted = 0
    for component in design["components"]:
        if component["master"].startswith(PHYSICAL_ONLY):
            continue
        if component["master"] not in sizes:
            unknown.add(component["master"])
            continue
        width, height = sizes[component["master"]]
        area += width * height
        counted += 1
    report.check(not unknown, "every cell of the tile has a size in the LEF files%s" % (
        "" if not unknown else ": missing " + ", ".join(sorted(unknown)[:5])))

    utilization = area / core
    low = TILE_UTILIZATION - UTILIZATION_SPAN
    print("tile: %d cells, %.1f um2 of cells in a %.1f um2 core" % (counted, area, core))
    report.check(low <= utilization <= TILE_UTILIZATION, "tile utilization %.2f%% lies in %.0f%% to %.0f%%" % (
        100 * utilization, 100 * low, 100 * TILE_UTILIZATION))
    return utilization


def tile_boxes(path, sizes, report):
    design = read_def(path)
    units = design["units"]
    boxes = {}
    for component in design["components"]:
        if component["master"] != "mlse_tile":
            continue
        if component["at"] is None:
            report.check(False, "%s is placed" % component["name"])
            continue
        if "mlse_tile" not in sizes:
            report.fail("the LEF files have no mlse_tile")
        width, height = sizes["mlse_tile"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["at"][0] / units, component["at"][1] / units
        boxes[component["name"]] = (x, y, x + width, y + height)
    return boxes


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def check_top(path, sizes, report):
    boxes = tile_boxes(path, sizes, report)
    report.check(len(boxes) == TILE_COUNT, "%d tiles placed in the top, %d expected" % (len(boxes), TILE_COUNT))
    if not boxes:
        return None

    # find facing pairs
    # Two tiles face each other when they share a span across the gap and no slot fits between them.
    names = sorted(boxes)
    channels = []
    nearest = {name: None for name in names}
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = boxes[first], boxes[second]
            for axis, across in ((0, 1), (1, 0)):
                shared = overlap(a[across], a[across + 2], b[across], b[across + 2])
                if shared <= 0:
                    continue
                gap = max(b[axis] - a[axis + 2], a[axis] - b[axis + 2])
                if gap < 0:
                    report.check(False, "%s and %s do not overlap" % (first, second))
                    continue
                size = min(a[axis + 2] - a[axis], b[axis + 2] - b[axis])
                if gap < size:
                    channels.append((gap, first, second, "vertical" if axis == 0 else "horizontal"))
                for name in (first, second):
                    if nearest[name] is None or gap < nearest[name]:
                        nearest[name] = gap

    # judge every channel
    for gap, first, second, direction in sorted(channels, reverse=True):
        print("channel: %-8s %-8s %-10s %6.2f um" % (first, second, direction, gap))
    widest = max((gap for gap, _, _, _ in channels), default=None)
    report.check(bool(channels) and widest <= CHANNEL_UM, "%d channels between tiles, the widest %s um, %.0f um at most" % (
        len(channels), "none" if widest is None else "%.2f" % widest, CHANNEL_UM))
    lonely = [name for name in names if nearest[name] is None or nearest[name] > CHANNEL_UM]
    report.check(not lonely, "every tile has a neighbour within %.0f um%s" % (
        CHANNEL_UM, "" if not lonely else ": not " + " ".join(lonely)))
    return widest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-lef", required=True, help="the tile's abstract, for its size in the top")
    parser.add_argument("--lef", nargs="*", help="cell LEF files; default the kit's LVT, SLVT and RVT cells")
    arguments = parser.parse_args()

    report = Report("check_utilization")
    lefs = arguments.lef
    if not lefs:
        platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    for path in [arguments.tile_def, arguments.top_def, arguments.tile_lef] + lefs:
        if not os.path.isfile(path):
            report.fail("cannot run: %s is missing" % path)
    sizes, sites = read_lef(lefs + [arguments.tile_lef])

    print("check_utilization: tile %s, top %s" % (arguments.tile_def, arguments.top_def))
    try:
        utilization = check_tile(arguments.tile_def, sizes, sites, report)
        widest = check_top(arguments.top_def, sizes, report)
    except (ValueError, IndexError) as error:
        report.fail("cannot run: a DEF file could not be read (%s)" % error)
    print("FIGURE tile_utilization_pct %.2f" % (100 * utilization))
    if widest is not None:
        print("FIGURE top_channel_um %.2f" % widest)
    print("check_utilization: %s" % ("pass" if report.misses == 0 else "%d misses" % report.misses))
    sys.exit(1 if report.misses else 0)


if __name__ == "__main__":
    main()
