#!/usr/bin/env python3
"""Threshold voltage mix of the block"""

import argparse
import collections
import os
import re
import sys

SLVT_SHARE = 0.32
TILE_COUNT = 8
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def count_masters(path):
    """Instances of each master in a DEF's COMPONENTS section."""
    counts = collections.Counter()
    inside = False
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("COMPONENTS")
                continue
            if line.startswith("END COMPONENTS"):
                return counts
            words = line.split()
            if len(words) >= 3 and words[0] == "-":
                counts[words[2]] += 1
    raise ValueError("%s has no complete COMPONENTS section" % path)


def mix(counts, skip):
    flavours = collections.Counter()
    unknown = collections.Counter()
    for master, number in counts.items():
        if master.startswith(PHYSICAL_ONLY) or master in skip:
            continue
        match = FLAVOUR.search(master)
        if match:
            flavours[match.group(1)] += number
        else:
            unknown[master] += number
    return flavours, unknown


def line(name, flavours):
    total = sum(flavours.values())
    share = flavours["SL"] / total if total else 0.0
    print("%-6s %8d instances  LVT %7d  SLVT %7d  RVT %5d  SLVT %.1f%%" % (
        name, total, flavours["L"], flavours["SL"], flavours["R"], 100 * share))
    return share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    arguments = parser.parse_args()

    print("check_vt: tile %s, top %s" % (arguments.tile_def, arguments.top_def))
    for path in (arguments.tile_def, arguments.top_def):
        if not os.path.isfile(path):
            print("check_vt: cannot run: %s is missing" % path)
            sys.exit(1)
    try:
        tile_counts = count_masters(arguments.tile_def)
        top_counts = count_masters(arguments.top_def)
    except ValueError as error:
        print("check_vt: cannot run: %s" % error)
        sys.exit(1)

    # count each level, then the block with eight tiles
    tile, tile_unknown = mix(tile_counts, set())
    top, top_unknown = mix(top_counts, {"mlse_tile"})
    tiles_in_top = top_counts["mlse_tile"]
    block = collections.Counter()
    for flavour in ("L", "SL", "R"):
        block[flavour] = TILE_COUNT * tile[flavour] + top[flavour]
    line("tile", tile)
    line("top", top)
    share = line("block", block)

    misses = 0
    unknown = tile_unknown + top_unknown
    if unknown:
        print("MISS  cells without a threshold flavour in their name: %s" % ", ".join(sorted(unknown)[:5]))
        misses += 1
    if tiles_in_top != TILE_COUNT:
        print("MISS  the top places %d tiles, %d expected" % (tiles_in_top, TILE_COUNT))
        misses += 1
    if not tile or not top:
        print("MISS  a level has no standard cells")
        misses += 1
    passed = share <= SLVT_SHARE
    print("%s  SLVT is %.1f%% of the block's instances, %.0f%% at most" % (
        "pass" if passed else "MISS", 100 * share, 100 * SLVT_SHARE))
    misses += 0 if passed else 1
    print("FIGURE slvt_pct %.2f" % (100 * share))
    print("check_vt: %s" % ("pass" if misses == 0 else "%d misses" % misses))
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
