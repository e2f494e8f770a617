#!/usr/bin/env python3
"""Windows that sign-off's DRC drew, from the clips of each run"""

import argparse
import glob
import os
import re
import sys

import klayout.db as kdb

BOUNDARY = (235, 0)


def say(text):
    print("drc_windows: " + text, flush=True)


def die_size(folder):
    """The die's width and height from the boundary layer of the first clip."""
    clip = os.path.join(folder, "drc", "window0.gds")
    if not os.path.isfile(clip):
        say("cannot run: no window clips under %s/drc" % folder)
        sys.exit(1)
    layout = kdb.Layout()
    layout.read(clip)
    box = layout.top_cell().dbbox()
    return box.width(), box.height()


def windows(folder):
    """The box of every window clip of one run, in um, keyed by the rounded corners."""
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                   key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not clips:
        say("cannot run: no window clips under %s/drc" % folder)
        sys.exit(1)
    boxes = []
    for clip in clips:
        layout = kdb.Layout()
        layout.read(clip)
        top = layout.top_cell()
        if top is None:
            say("cannot run: %s has no top cell" % clip)
            sys.exit(1)
        # A clip keeps whole cells and shapes that reach into the window, such as rails and straps across the
        # die, so each layer's box overshoots on some side. Each edge of the window is the one that most layers
        # agree on. The boundary layer covers the die and is left out.
        edges = ([], [], [], [])
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) == BOUNDARY:
                continue
            region = kdb.Region(top.begin_shapes_rec(index))
            if region.is_empty():
                continue
            box = region.bbox().to_dtype(layout.dbu)
            for side, value in zip(edges, (box.left, box.bottom, box.right, box.top)):
                side.append(round(value))
        if not edges[0]:
            say("cannot run: %s has no drawn layer" % clip)
            sys.exit(1)
        left, bottom, right, top_edge = (max(set(side), key=side.count) for side in edges)
        boxes.append((left, bottom, right, top_edge))
    return boxes


def cell(box, die, pitch):
    """The grid cell of a window's centre, the die being cut into windows of about the pitch."""
    columns = max(1, round(die[0] / pitch))
    rows = max(1, round(die[1] / pitch))
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    return (min(columns - 1, int(x / (die[0] / columns))), min(rows - 1, int(y / (die[1] / rows))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with a drc/ folder")
    parser.add_argument("--out", help="CSV of every window of every run")
    parser.add_argument("--pitch", type=float, default=10.0,
                        help="window pitch in um; 10 cuts the tile into 150 windows and the top into 2,312")
    arguments = parser.parse_args()

    drawn = {}
    rows = []
    die = die_size(arguments.runs[0])
    columns, rows_count = max(1, round(die[0] / arguments.pitch)), max(1, round(die[1] / arguments.pitch))
    say("die %.3f by %.3f um, a grid of %d by %d windows" % (die[0], die[1], columns, rows_count))
    unplaced = {}
    for run in arguments.runs:
        boxes = windows(run)
        # A clip that holds only a few shapes, such as one over a hardened block whose own run checks its inside,
        # does not show its window's edges. Such a window is counted but not placed on the grid.
        placed = [box for box in boxes if min(box[2] - box[0], box[3] - box[1]) >= arguments.pitch / 2]
        unplaced[run] = len(boxes) - len(placed)
        cells = [cell(box, die, arguments.pitch) for box in placed]
        drawn[run] = set(cells)
        say("%s: %d windows, %d of them placed, in %d grid cells; %d too sparse to place"
            % (run, len(boxes), len(placed), len(drawn[run]), unplaced[run]))
        rows.extend((os.path.basename(os.path.normpath(run)), *place, *box) for place, box in zip(cells, placed))

    # count what the runs share and cover together
    union = set().union(*drawn.values())
    names = list(drawn)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            say("%s and %s share %d windows" % (os.path.basename(first), os.path.basename(second),
                                                len(drawn[first] & drawn[second])))
    say("%d distinct placed windows over %d runs" % (len(union), len(names)))
    if any(unplaced.values()):
        say("%d windows could not be placed, so the distinct count is a lower bound" % sum(unplaced.values()))
    if arguments.out:
        with open(arguments.out, "w") as stream:
            stream.write("run,column,row,left_um,bottom_um,right_um,top_um\n")
            for row in rows:
                stream.write("%s,%d,%d,%d,%d,%d,%d\n" % row)
        say("wrote %s" % arguments.out)


if __name__ == "__main__":
    main()
