#!/usr/bin/env python3
"""Routed nets that cross a vertical cut of a band, from a DEF

Counts the nets whose horizontal wires cross the line x = CUT between two heights, such as the spine between the
tile rows. Given a second DEF, it also names the nets that cross there only in the second.
"""

import argparse
import re

POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def crossing_nets(path, cut, low, high):
    nets = set()
    inside = False
    name = None
    units = 1000
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        text = line.strip()
        if text.startswith("- "):
            name = text.split()[1]
        if "ROUTED" not in text and not text.startswith("NEW"):
            continue
        previous = None
        for x_text, y_text in POINT.findall(text):
            x = previous[0] if x_text == "*" else int(x_text)
            y = previous[1] if y_text == "*" else int(y_text)
            if previous and y == previous[1] and x != previous[0] and low * units <= y <= high * units:
                if min(x, previous[0]) <= cut * units <= max(x, previous[0]):
                    nets.add(name)
            previous = (x, y)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cut", type=float, required=True, help="x of the cut, in um")
    parser.add_argument("--low", type=float, required=True, help="lower edge of the band, in um")
    parser.add_argument("--high", type=float, required=True, help="upper edge of the band, in um")
    parser.add_argument("defs", nargs="+", help="one DEF, or a start and a changed DEF")
    arguments = parser.parse_args()
    sets = []
    for path in arguments.defs:
        nets = crossing_nets(path, arguments.cut, arguments.low, arguments.high)
        print("cut_nets: %d nets cross x = %.1f um between %.1f and %.1f um in %s"
              % (len(nets), arguments.cut, arguments.low, arguments.high, path))
        sets.append(nets)
    if len(sets) == 2:
        added = sorted(sets[1] - sets[0])
        print("cut_nets: %d nets cross there only in %s: %s" % (len(added), arguments.defs[1], " ".join(added)))


if __name__ == "__main__":
    main()
