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
SMALL_UM = 1.0
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)
MARGIN_UM = 0.7
MIN_INSIDE = 0.9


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

    # Find the window whose box, widened by a little more than the clip's margin of 0.6 um, holds the most
    # small shapes. A neighbour's widened box can hold only part of the clip. Long straps and whole wires
    # reach past the clip and are left out.
    inside = collections.Counter()
    count = 0
    layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer != BOUNDARY_LAYER]
    vias = [index for index in layers if layout.get_info(index).layer in VIA_LAYERS]

    # Place by the vias alone where there are any, for speed
    if any(not top.begin_shapes_rec(index).at_end() for index in vias):
        layers = vias
    for index in layers:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            if box.width() < SMALL_UM and box.height() < SMALL_UM:
                count += 1
                centre = box.center()
                first_column = max(int((centre.x - MARGIN_UM) // step_x), 0)
                last_column = min(int((centre.x + MARGIN_UM) // step_x), columns - 1)
                first_row = max(int((centre.y - MARGIN_UM) // step_y), 0)
                last_row = min(int((centre.y + MARGIN_UM) // step_y), rows - 1)
                for column in range(first_column, last_column + 1):
                    for row in range(first_row, last_row + 1):
                        inside[(column, row)] += 1
            shapes.next()
    if not count:
        fail(f"{path} holds no shape to place it by")
    ranked = inside.most_common(2)
    cell, best = ranked[0]
    runner_up = ranked[1][1] if len(ranked) > 1 else 0
    share = best / count
    if share < MIN_INSIDE or runner_up == best:
        fail(f"{path} fits no single window ({best} and {runner_up} of {count} shapes in the two likeliest)")
    return (width, height, columns, rows), cell, share


def placed_blocks(def_path, master):
    text = def_path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    blocks = []
    for entry in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)\s.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match and match.group(2) == master:
            blocks.append((match.group(1), int(match.group(3)) / units, int(match.group(4)) / units,
                           match.group(5)))
    if not blocks:
        fail(f"no instance of {master} in {def_path}")
    return blocks


def block_transform(x, y, orientation, width, height):
    if orientation == "N":
        return db.DTrans(db.DVector(x, y))
    if orientation == "FS":
        return db.DTrans(db.DTrans.M0, db.DVector(x, y + height))
    fail(f"orientation {orientation} is not handled")


def window_box(grid, cell):
    width, height, columns, rows = grid
    column, row = cell
    step_x = width / columns
    step_y = height / rows
    return db.DBox(column * step_x, row * step_y, (column + 1) * step_x, (row + 1) * step_y)


def main():
    parser = argparse.ArgumentParser(description="Count the windows that DRC runs of one die checked")
    parser.add_argument("folders", nargs="+", type=Path, help="drc folders of sign-off runs")
    parser.add_argument("--list", action="store_true", help="print the windows that no run checked")
    parser.add_argument("--within", metavar="MASTER=DEF",
                        help="also count the area of block MASTER that its own runs and those of the die "
                             "in DEF, which places it, have checked between them")
    args = parser.parse_args()

    grids = {}
    seen = collections.defaultdict(set)
    for folder in args.folders:
        files = window_files(folder)
        if not files:
            fail(f"no window clips in {folder}")

        # Place each clip of this run
        cells = set()
        grid = None
        lowest = 1.0
        for path in files:
            log = path.with_suffix(".log")
            if not path.with_suffix(".lyrdb").is_file() or not log.is_file() or "DECK FINISHED" not in log.read_text():
                fail(f"{path} has no finished deck run beside it")
            this_grid, cell, share = place_window(path)
            if grid is None:
                grid = this_grid
            if this_grid != grid:
                fail(f"{path} is from another die: {this_grid} against {grid}")
            if cell in cells:
                fail(f"{path} repeats window {cell} within one run")
            cells.add(cell)
            lowest = min(lowest, share)
        key = grid[:2]
        grids[key] = grid
        new = len(cells - seen[key])
        seen[key] |= cells
        print(f"drc windows: {folder}: {len(cells)} windows of the {grid[0]:g} x {grid[1]:g} um die, "
              f"{new} not in an earlier folder, lowest share {lowest:.2f}")

    # Count the windows of each die
    for key, grid in grids.items():
        width, height, columns, rows = grid
        print(f"drc windows: die {width:g} x {height:g} um in {columns} x {rows} windows")
        print(f"drc windows: {len(seen[key])} of {columns * rows} windows checked by at least one run")
        if args.list:
            for column in range(columns):
                for row in range(rows):
                    if (column, row) not in seen[key]:
                        print(f"drc windows: unchecked column {column} row {row}")

    if not args.within:
        return 0

    # Map the placing die's windows into the block and add the block's own
    master, _, def_name = args.within.partition("=")
    text = Path(def_name).read_text()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    outer_key = (int(die.group(3)) / units, int(die.group(4)) / units)
    inner_keys = [key for key in grids if key != outer_key]
    if outer_key not in grids or len(inner_keys) != 1:
        fail(f"--within needs runs of {master} and of the die in {def_name}")
    inner = grids[inner_keys[0]]
    block_width, block_height = inner[:2]
    checked = db.Region()
    for cell in seen[inner_keys[0]]:
        checked.insert(window_box(inner, cell).to_itype(0.001))
    outer = grids[outer_key]
    blocks = placed_blocks(Path(def_name), master)
    for name, x, y, orientation in blocks:
        to_block = block_transform(x, y, orientation, block_width, block_height).inverted()
        outline = db.DBox(x, y, x + block_width, y + block_height)
        for cell in seen[outer_key]:
            part = window_box(outer, cell) & outline
            if not part.empty() and part.area() > 0:
                checked.insert(part.transformed(to_block).to_itype(0.001))
    checked.merge()
    block_area = block_width * block_height
    area = checked.area() * 0.001 * 0.001
    print(f"drc windows: {master} ({len(blocks)} placed in {def_name}): {area:.1f} of {block_area:.1f} um2 "
          f"checked at one level or the other ({100 * area / block_area:.2f}%)")
    if args.list:
        rest = db.Region(db.DBox(0, 0, block_width, block_height).to_itype(0.001)) - checked
        for column in range(inner[2]):
            for row in range(inner[3]):
                box = window_box(inner, (column, row)).to_itype(0.001)
                left = (rest & db.Region(box)).area() * 0.001 * 0.001
                if left > 0:
                    print(f"drc windows: {master} column {column} row {row}: {left:.2f} um2 unchecked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
