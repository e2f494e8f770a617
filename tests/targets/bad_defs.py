#!/usr/bin/env python3
"""Bad copies of a tile and a top DEF"""

import argparse
import os
import re
import sys


def dense_tile(text):
    """Drop the upper tenth of the rows, so the same cells fill a smaller core."""
    rows = re.findall(r"^ROW .*\n", text, re.M)
    keep = len(rows) - len(rows) // 10
    for row in rows[keep:]:
        text = text.replace(row, "", 1)
    return text, "removed %d of %d rows" % (len(rows) - keep, len(rows))


def wide_top(text):
    """Move u_tile1 5 um to the right, which widens the channel beside u_tile0."""
    def shift(match):
        return "%s%d %s" % (match.group(1), int(match.group(2)) + 5000, match.group(3))
    text, moved = re.subn(r"(- u_tile1 mlse_tile \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)", shift, text, count=1)
    return text, "moved %d tile" % moved


def slvt_tile(text):
    """Turn two in five logic cells into their SLVT twins."""
    counter = {"seen": 0, "swapped": 0}

    def swap(match):
        counter["seen"] += 1
        if counter["seen"] % 5 < 2:
            counter["swapped"] += 1
            return match.group(1) + "_ASAP7_75t_SL "
        return match.group(0)
    head, start, rest = text.partition("\nCOMPONENTS")
    body, end, tail = rest.partition("END COMPONENTS")
    body = re.sub(r"(- \S+ (?!TAPCELL)\w+)_ASAP7_75t_L ", swap, body)
    return head + start + body + end + tail, "swapped %d of %d cells" % (counter["swapped"], counter["seen"])


def ungated_tile(text):
    """Hang every flop that a clock gate drives on the clock port instead."""
    head, start, rest = text.partition("\nNETS")
    body, end, tail = rest.partition("END NETS")
    items = re.split(r"(?m)^(?=\s*- )", body)
    moved = []
    for index, item in enumerate(items):
        connections = item.split(" + ")[0]
        if " GCLK )" not in connections:
            continue
        flops = re.findall(r"\( (\S+) CLK \)", connections)
        for flop in flops:
            item = item.replace("( %s CLK )" % flop, "", 1)
        moved += flops
        items[index] = item
    for index, item in enumerate(items):
        if re.match(r"\s*- core_clk \(", item):
            extra = " ".join("( %s CLK )" % flop for flop in moved)
            items[index] = item.replace("( PIN core_clk )", "( PIN core_clk ) " + extra, 1)
    return head + start + "".join(items) + end + tail, "moved %d flops onto core_clk" % len(moved)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in (arguments.tile_def, arguments.top_def):
        if not os.path.isfile(path):
            print("bad_defs: %s is missing" % path)
            sys.exit(1)
    os.makedirs(arguments.out, exist_ok=True)
    tile = open(arguments.tile_def).read()
    top = open(arguments.top_def).read()
    for name, spoil, text in (("tile_dense.def", dense_tile, tile), ("top_wide.def", wide_top, top),
                              ("tile_slvt.def", slvt_tile, tile), ("tile_ungated.def", ungated_tile, tile)):
        spoiled, note = spoil(text)
        open(os.path.join(arguments.out, name), "w").write(spoiled)
        print("bad_defs: %s: %s" % (name, note))


if __name__ == "__main__":
    main()
