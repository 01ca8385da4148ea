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

# Each wire and via point of a net is widened by 0.05 um, which holds half the widest signal wire (M9, 0.04 um)
# and every via of the kit's technology LEF, so that a shape on a window line counts for both windows.
REACH_UM = 0.05
ROUTING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_OPTIONS = ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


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


def def_section(text, name, path, required=True):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    end = text.find(f"\nEND {name}")
    if not start or end < start.end():
        if required:
            fail(f"no {name} section in {path}")
        return 0, ""
    return int(start.group(1)), text[start.end():end]


def def_vias(text, units, path):
    vias = {}
    for statement in def_section(text, "VIAS", path, required=False)[1].split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        name = tokens[1]

        def numbers(key, count, default=0):
            if key not in tokens:
                return [default] * count
            index = tokens.index(key)
            return [int(value) for value in tokens[index + 1:index + 1 + count]]

        try:
            if "RECT" in tokens:
                rects = [[int(tokens[index + offset]) for offset in (3, 4, 7, 8)]
                         for index, token in enumerate(tokens) if token == "RECT"]
                box = [min(r[0] for r in rects), min(r[1] for r in rects),
                       max(r[2] for r in rects), max(r[3] for r in rects)]
            elif "CUTSIZE" in tokens and "POLYGON" not in tokens:
                cut_x, cut_y = numbers("CUTSIZE", 2)
                space_x, space_y = numbers("CUTSPACING", 2)
                rows, columns = numbers("ROWCOL", 2, 1)
                reach = max(numbers("ENCLOSURE", 4)) + max(map(abs, numbers("ORIGIN", 2))) \
                    + max(map(abs, numbers("OFFSET", 4)))
                half_x = (columns * cut_x + (columns - 1) * space_x) / 2 + reach
                half_y = (rows * cut_y + (rows - 1) * space_y) / 2 + reach
                box = [-half_x, -half_y, half_x, half_y]
            else:
                fail(f"{path}: cannot read via {name}")
        except (ValueError, IndexError):
            fail(f"{path}: cannot read via {name}")
        vias[name] = db.DBox(*(value / units for value in box))
    return vias


def path_shapes(tokens, units, vias, where):
    # Skip the layer and its rule or mask
    index = 1
    while index < len(tokens) and tokens[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        index += 1 if tokens[index] == "TAPER" else 2
    boxes = []
    point = None
    joined = False
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index) if ")" in tokens[index:] else -1
            values = tokens[index + 1:close]
            if close < 0 or len(values) not in (2, 3) or point is None and "*" in values[:2]:
                fail(f"{where}: cannot parse the point {' '.join(tokens[index:index + 4])}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            reach = max(REACH_UM, int(values[2]) / units if len(values) == 3 else 0)
            if point is not None and joined:
                box = db.DBox(min(point[0], x) / units, min(point[1], y) / units,
                              max(point[0], x) / units, max(point[1], y) / units)
                boxes.append(box.enlarged(reach, reach))
            point = (x, y)
            joined = True
            index = close + 1
        elif token == "RECT" and point is not None:
            if tokens[index + 1:index + 2] != ["("] or tokens[index + 6:index + 7] != [")"]:
                fail(f"{where}: cannot parse the patch {' '.join(tokens[index:index + 7])}")
            values = [int(value) for value in tokens[index + 2:index + 6]]
            boxes.append(db.DBox((point[0] + values[0]) / units, (point[1] + values[1]) / units,
                                 (point[0] + values[2]) / units, (point[1] + values[3]) / units))
            index += 7
        elif token == "VIRTUAL":
            joined = False
            index += 1
        elif token == "MASK":
            index += 2
        elif point is not None and re.fullmatch(r"(?i)via\w*", token):
            centre = db.DVector(point[0] / units, point[1] / units)
            if token in vias:
                box = vias[token]
                if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS[1:]:
                    extent = max(abs(box.left), abs(box.bottom), abs(box.right), abs(box.top))
                    box = db.DBox(-extent, -extent, extent, extent)
                boxes.append(box.moved(centre))
            else:
                boxes.append(db.DBox(-REACH_UM, -REACH_UM, REACH_UM, REACH_UM).moved(centre))
            if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS:
                index += 1
            index += 1
        else:
            fail(f"{where}: cannot parse '{token}' in the wiring")
    return boxes


def read_nets(path):
    print(f"drc windows: reading the nets of {path}")
    if not path.is_file():
        fail(f"missing file {path}")
    text = path.read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail(f"{path} has no units or die area")
    units = int(units.group(1))
    if die.group(1) != "0" or die.group(2) != "0":
        fail(f"die of {path} does not start at the origin")
    vias = def_vias(text, units, path)

    # Each net's wiring as its sorted paths, and the shapes of them
    count, body = def_section(text, "NETS", path)
    nets = {}
    for statement in body.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            fail(f"{path}: cannot parse the net statement '{' '.join(tokens[:6])}'")
        name = tokens[1]
        if name in nets:
            fail(f"{path}: net {name} is given twice")
        where = f"{path}: net {name}"
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            if ")" not in tokens[index:]:
                fail(f"{where}: unclosed connection")
            index = tokens.index(")", index) + 1
        paths = []
        shapes = []
        while index < len(tokens):
            if tokens[index] != "+" or index + 1 >= len(tokens):
                fail(f"{where}: cannot parse '{tokens[index]}'")
            keyword = tokens[index + 1]
            if keyword in NET_OPTIONS:
                index += 3
                continue
            if keyword not in ROUTING:
                fail(f"{where}: cannot parse '+ {keyword}'")
            index += 2
            while index < len(tokens) and tokens[index] != "+":
                end = index + 1
                while end < len(tokens) and tokens[end] not in ("NEW", "+"):
                    end += 1
                paths.append(f"{keyword} {' '.join(tokens[index:end])}")
                try:
                    shapes += path_shapes(tokens[index:end], units, vias, where)
                except ValueError:
                    fail(f"{where}: cannot parse the path {' '.join(tokens[index:index + 8])}")
                index = end + 1 if end < len(tokens) and tokens[end] == "NEW" else end
        nets[name] = (sorted(paths), shapes)
    if len(nets) != count:
        fail(f"{path} holds {len(nets)} nets against the {count} of its NETS line")

    # Power wiring only as text, since its windows are not placed
    specials = {}
    for statement in def_section(text, "SPECIALNETS", path, required=False)[1].split(";"):
        tokens = statement.split()
        if tokens:
            specials[tokens[1] if len(tokens) > 1 else ""] = " ".join(tokens)
    return (int(die.group(3)) / units, int(die.group(4)) / units), nets, specials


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


def block_copies(within, grids):
    master, _, def_name = within.partition("=")
    path = Path(def_name)
    if not path.is_file():
        fail(f"missing file {def_name}")
    text = path.read_text()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not die or not units:
        fail(f"{def_name} has no units or die area")
    units = int(units.group(1))
    outer_key = (int(die.group(3)) / units, int(die.group(4)) / units)
    inner_keys = [key for key in grids if key != outer_key]
    if outer_key not in grids or len(inner_keys) != 1:
        fail(f"--within needs runs of {master} and of the die in {def_name}")
    return master, def_name, grids[outer_key], grids[inner_keys[0]], placed_blocks(path, master)


def block_parts(outer, cells, blocks, block_width, block_height):
    for name, x, y, orientation in blocks:
        to_block = block_transform(x, y, orientation, block_width, block_height).inverted()
        outline = db.DBox(x, y, x + block_width, y + block_height)
        for cell in cells:
            part = window_box(outer, cell) & outline
            if not part.empty() and part.area() > 0:
                yield name, cell, part.transformed(to_block)


def changed_windows(def_paths, runs, copies):
    base_die, base_nets, base_specials = read_nets(def_paths[0])
    eco_die, eco_nets, eco_specials = read_nets(def_paths[1])
    if base_die != eco_die:
        fail(f"the two DEFs have different dies: {base_die} and {eco_die}")
    for name in sorted(set(base_specials) | set(eco_specials)):
        if base_specials.get(name) != eco_specials.get(name):
            fail(f"special net {name} differs between the two DEFs, and power wiring is not placed on windows")

    # Nets whose wiring differs, or that only one DEF holds
    changed = {}
    for name in sorted(set(base_nets) | set(eco_nets)):
        if name not in base_nets:
            changed[name] = ("only in the ECO", eco_nets[name][1])
        elif name not in eco_nets:
            changed[name] = ("only in the base", base_nets[name][1])
        elif base_nets[name][0] != eco_nets[name][0]:
            changed[name] = ("wiring differs", eco_nets[name][1])
    print(f"drc windows: {len(changed)} of {len(eco_nets)} nets changed from {def_paths[0]} to {def_paths[1]}")

    # Place the changed shapes on the block's window grid
    width, height = eco_die
    columns = math.ceil(width / WINDOW_UM - 1e-9)
    rows = math.ceil(height / WINDOW_UM - 1e-9)
    grid = (width, height, columns, rows)
    step_x = width / columns
    step_y = height / rows
    die = db.DBox(0, 0, width, height)
    touched = collections.defaultdict(set)
    inside = collections.defaultdict(db.Region)
    for name, (kind, boxes) in changed.items():
        cells = set()
        for box in boxes:
            clipped = box & die
            if clipped.empty() or clipped.area() == 0:
                fail(f"net {name} has a shape outside the die: {box}")
            for column in range(max(int(clipped.left // step_x) - 1, 0), min(int(clipped.right // step_x) + 2, columns)):
                for row in range(max(int(clipped.bottom // step_y) - 1, 0), min(int(clipped.top // step_y) + 2, rows)):
                    part = clipped & window_box(grid, (column, row))
                    if not part.empty() and part.area() > 0:
                        cells.add((column, row))
                        inside[(column, row)].insert(part.to_itype(0.001))
        for cell in cells:
            touched[cell].add(name)
        listed = ", ".join(f"column {column} row {row}" for column, row in sorted(cells)) or "no wiring"
        print(f"drc windows: changed net {name} ({kind}): {listed}")

    # Sort the runs by die, and map the placing die's windows into the block
    own = []
    parts = collections.defaultdict(list)
    for folder, key, cells in runs:
        if math.isclose(key[0], width, abs_tol=1e-6) and math.isclose(key[1], height, abs_tol=1e-6):
            own.append((folder, cells))
            continue
        if copies is None or key != copies[0][:2]:
            fail(f"{folder} is a run of the {key[0]:g} x {key[1]:g} um die, which is neither the block's "
                 f"nor that of --within")
        outer, blocks = copies
        for instance, top_cell, part in block_parts(outer, cells, blocks, width, height):
            for column in range(max(int(part.left // step_x) - 1, 0), min(int(part.right // step_x) + 2, columns)):
                for row in range(max(int(part.bottom // step_y) - 1, 0), min(int(part.top // step_y) + 2, rows)):
                    if (column, row) in touched:
                        parts[(column, row)].append((folder, instance, top_cell, part))

    # Report each window of a changed net with the runs that checked it
    direct = 0
    through_top = 0
    unchecked = 0
    for cell in sorted(touched):
        column, row = cell
        names = sorted(touched[cell])
        shapes = inside[cell].merged()
        own_runs = [folder for folder, cells in own if cell in cells]
        covered = db.Region()
        top_runs = collections.defaultdict(list)
        for folder, instance, top_cell, part in parts[cell]:
            piece = db.Region(part.to_itype(0.001))
            if not (shapes & piece).is_empty():
                covered += piece
                top_runs[folder].append(f"{instance} column {top_cell[0]} row {top_cell[1]}")
        left = shapes - covered
        if own_runs:
            verdict = "checked"
            direct += 1
        elif left.is_empty():
            verdict = "checked at the top"
            through_top += 1
        else:
            verdict = "UNCHECKED"
            unchecked += 1
        print(f"drc windows: column {column} row {row}, {len(names)} changed nets ({' '.join(names)}): {verdict}")
        for folder in own_runs:
            print(f"drc windows:     in {folder}")
        for folder, places in top_runs.items():
            print(f"drc windows:     at the top in {folder}: {', '.join(places)}")
        if not own_runs and top_runs and not left.is_empty():
            print(f"drc windows:     {left.area() * 1e-6:.4f} um2 of its changed shapes lie outside every top window "
                  f"over a copy")

    print(f"drc windows: {len(changed)} changed nets touch {len(touched)} of the {columns * rows} windows of the "
          f"{width:g} x {height:g} um die, {direct} checked in its own runs, {through_top} only at the top and "
          f"{unchecked} by no run")
    if unchecked:
        fail(f"{unchecked} windows of changed nets were checked by no run")
    print("drc windows: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Count the windows that DRC runs of one die checked")
    parser.add_argument("folders", nargs="+", type=Path, help="drc folders of sign-off runs")
    parser.add_argument("--list", action="store_true", help="print the windows that no run checked")
    parser.add_argument("--within", metavar="MASTER=DEF",
                        help="also count the area of block MASTER that its own runs and those of the die "
                             "in DEF, which places it, have checked between them")
    parser.add_argument("--changed", nargs=2, type=Path, metavar=("BASE_DEF", "ECO_DEF"),
                        help="list the block's windows that the nets wired differently in the two DEFs touch, "
                             "with the runs that checked each, and fail if any was checked by none")
    args = parser.parse_args()

    grids = {}
    seen = collections.defaultdict(set)
    runs = []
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
        runs.append((folder, key, cells))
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

    copies = None
    if args.within:
        master, def_name, outer, inner, blocks = block_copies(args.within, grids)
        copies = (outer, blocks)

        # Map the placing die's windows into the block and add the block's own
        block_width, block_height = inner[:2]
        checked = db.Region()
        for cell in seen[inner[:2]]:
            checked.insert(window_box(inner, cell).to_itype(0.001))
        for _, _, part in block_parts(outer, seen[outer[:2]], blocks, block_width, block_height):
            checked.insert(part.to_itype(0.001))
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

    if args.changed:
        return changed_windows(args.changed, runs, copies)
    return 0

if __name__ == "__main__":
    sys.exit(main())
