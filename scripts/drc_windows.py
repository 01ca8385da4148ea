#!/usr/bin/env python3
# DRC window coverage

import argparse
import collections
import math
import re
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0
BOUNDARY_LAYER = 235
SMALL_UM = 2.0
MIN_SHARE = 0.5


def fail(message):
    print(f"drc windows: {message}")
    print("drc windows: FAIL")
    sys.exit(1)


def window_files(folder):
    files = []
    for path in folder.glob("window*.gds"):
        match = re.fullmatch(r"window(\d+)\.gds", path.name)
        if match:
            files.append((int(match.group(1)), path))
    return [path for _, path in sorted(files)]


def die_size(layout, top):
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
            if box.left != 0 or box.bottom != 0:
                fail(f"die boundary does not start at the origin: {box}")
            return box.right, box.top
    fail("no die boundary in a window clip")


def place_window(path):
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    width, height = die_size(layout, top)
    columns = math.ceil(width / WINDOW_UM - 1e-9)
    rows = math.ceil(height / WINDOW_UM - 1e-9)
    step_x = width / columns
    step_y = height / rows

    # Vote with the centres of small shapes, since long straps and whole shapes reach past the clip
    votes = collections.Counter()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            continue
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            if box.width() < SMALL_UM and box.height() < SMALL_UM:
                centre = box.center()
                column = min(max(int(centre.x // step_x), 0), columns - 1)
                row = min(max(int(centre.y // step_y), 0), rows - 1)
                votes[(column, row)] += 1
            shapes.next()
    if not votes:
        fail(f"{path} holds no shape to place it by")
    cell, count = votes.most_common(1)[0]
    share = count / sum(votes.values())
    if share < MIN_SHARE:
        fail(f"{path} lies across windows ({share:.2f} of its shapes in the likeliest one)")
    return (width, height, columns, rows), cell, share


def main():
    parser = argparse.ArgumentParser(description="Count the windows that DRC runs of one die checked")
    parser.add_argument("folders", nargs="+", type=Path, help="drc folders of sign-off runs")
    parser.add_argument("--list", action="store_true", help="print the windows that no run checked")
    args = parser.parse_args()

    grid = None
    seen = set()
    for folder in args.folders:
        files = window_files(folder)
        if not files:
            fail(f"no window clips in {folder}")

        # Place each clip of this run
        cells = set()
        lowest = 1.0
        for path in files:
            this_grid, cell, share = place_window(path)
            if grid is None:
                grid = this_grid
            if this_grid != grid:
                fail(f"{path} is from another die: {this_grid} against {grid}")
            if cell in cells:
                fail(f"{path} repeats window {cell} within one run")
            cells.add(cell)
            lowest = min(lowest, share)
        new = len(cells - seen)
        seen |= cells
        print(f"drc windows: {folder}: {len(cells)} windows, {new} not in an earlier folder, "
              f"lowest share {lowest:.2f}")

    width, height, columns, rows = grid
    total = columns * rows
    print(f"drc windows: die {width:g} x {height:g} um in {columns} x {rows} windows")
    print(f"drc windows: {len(seen)} of {total} windows checked by at least one run")
    if args.list:
        missing = sorted((column, row) for column in range(columns) for row in range(rows)
                         if (column, row) not in seen)
        for column, row in missing:
            print(f"drc windows: unchecked column {column} row {row}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
