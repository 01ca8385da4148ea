#!/usr/bin/env python3
# Reserved routing tracks left open by a block's LEF

import argparse
import bisect
import re
import sys


def fail(message):
    print(f"tracks: {message}")
    print("tracks: FAIL")
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_settings(path):
    text = read_text(path)
    found = {}
    for name in ("reserved_layer", "reserved_every"):
        match = re.search(rf"^\s*set\s+{name}\s+(\S+)", text, re.MULTILINE)
        if not match:
            fail(f"{path} sets no {name}")
        found[name] = match.group(1)
    return found["reserved_layer"], int(found["reserved_every"])


# Direction, width and spacing in microns of every routing layer
def read_tech(path):
    layers = {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", read_text(path), re.MULTILINE | re.DOTALL):
        name, body = match.groups()
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.MULTILINE):
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.MULTILINE)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.MULTILINE)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.MULTILINE)
        if not direction or not width or not spacing:
            continue
        layers[name] = {
            "horizontal": direction.group(1) == "HORIZONTAL",
            "width": float(width.group(1)),
            "spacing": float(spacing.group(1)),
        }
    return layers


# Units, die area, tracks and the placements of the named blocks, from the sections ahead of the nets
def read_def(path, block_masters):
    units = None
    die = None
    tracks = []
    placements = []
    statement = ""
    in_components = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                points = [int(value) for value in re.findall(r"-?\d+", text)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif text.startswith("TRACKS"):
                match = re.match(r"TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text)
                if match:
                    axis, start, count, step, layer = match.groups()
                    tracks.append((axis, int(start), int(count), int(step), layer))
            elif text.startswith("COMPONENTS"):
                if not block_masters:
                    break
                in_components = True
            elif text.startswith("END COMPONENTS"):
                break
            elif in_components:
                statement += " " + text
                if statement.rstrip().endswith(";"):
                    words = statement.split()
                    statement = ""
                    if len(words) > 2 and words[0] == "-" and words[2] in block_masters:
                        match = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                          " ".join(words))
                        if not match:
                            fail(f"{path}: block {words[1]} is not placed")
                        x, y, orient = match.groups()
                        placements.append((words[1], words[2], int(x), int(y), orient))
    if units is None or die is None:
        fail(f"{path} has no units or die area")
    return units, die, tracks, placements


# Reserved tracks as the floorplan takes them out of the grid: every every-th track of the original grid,
# counted from its first track
def reserved_positions(tracks, layer, horizontal, every, path):
    axis = "Y" if horizontal else "X"
    positions = set()
    for track_axis, start, count, step, track_layer in tracks:
        if track_axis == axis and track_layer == layer:
            positions.update(start + index * step for index in range(count))
    if len(positions) < 2:
        fail(f"{path} has no {axis} tracks on {layer}")
    positions = sorted(positions)
    pitch = min(high - low for low, high in zip(positions, positions[1:]))
    reserved = list(range(positions[0] + (every - 1) * pitch, positions[-1] + 1, every * pitch))
    still_there = set(positions).intersection(reserved)
    if still_there:
        fail(f"{path}: {len(still_there)} of the {len(reserved)} reserved {layer} tracks are still in the track grid")
    return reserved


# Size and the pin and obstruction shapes of one macro, by layer, in database units
def read_macro(path, name, units):
    text = read_text(path)
    if name is None:
        macros = re.findall(r"^MACRO\s+(\S+)", text, re.MULTILINE)
        if len(macros) != 1:
            fail(f"{path} holds {len(macros)} macros, name one")
        name = macros[0]
    match = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.MULTILINE | re.DOTALL)
    if not match:
        fail(f"{path} has no macro {name}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.MULTILINE)
    if not size:
        fail(f"macro {name} has no size")
    shapes = {}
    layer = None
    polygons = 0
    vias = 0
    tokens = body.replace(";", " ; ").split()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        end = tokens.index(";", index) if token in ("LAYER", "RECT", "POLYGON", "VIA") else index
        if token == "LAYER":
            layer = tokens[index + 1]
        elif token in ("RECT", "POLYGON") and layer is not None:
            words = tokens[index + 1:end]
            if words[0] == "MASK":
                words = words[2:]
            values = [round(float(word) * units) for word in words]
            xs, ys = values[0::2], values[1::2]
            polygons += token == "POLYGON"
            shapes.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys)))
        elif token == "VIA":
            vias += 1
        elif token in ("PORT", "OBS", "END"):
            layer = None
        index = end + 1
    if vias:
        fail(f"macro {name} has {vias} vias in its pins or blockages, which this check does not read")
    width, height = (round(float(value) * units) for value in size.groups())
    return name, width, height, shapes, polygons


# Indices of the tracks, given by their sorted positions across, that a shape comes within clearance of
# anywhere from low to high along them
def closed_tracks(shapes, horizontal, tracks, low, high, clearance):
    closed = set()
    for x0, y0, x1, y1 in shapes:
        across_low, across_high = (y0, y1) if horizontal else (x0, x1)
        along_low, along_high = (x0, x1) if horizontal else (y0, y1)
        if along_high <= low or along_low >= high:
            continue
        index = bisect.bisect_right(tracks, across_low - clearance)
        while index < len(tracks) and tracks[index] - clearance < across_high:
            closed.add(index)
            index += 1
    return closed


def main():
    parser = argparse.ArgumentParser(description="Count the reserved tracks that a block's LEF leaves open.")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--lef", required=True, help="the block's LEF")
    parser.add_argument("--macro", help="macro name, where the LEF holds several")
    parser.add_argument("--def", dest="def_file", required=True, help="the block's DEF, for its tracks")
    parser.add_argument("--settings", required=True, help="the level's flow settings, for the reserved layer and rule")
    parser.add_argument("--inner", nargs=3, action="append", default=[], metavar=("MASTER", "DEF", "SETTINGS"),
                        help="a block placed inside, whose own reserved tracks must stay open over it")
    args = parser.parse_args()

    # Read the rule, the tracks and the abstract
    tech = read_tech(args.tech)
    layer, every = read_settings(args.settings)
    if layer not in tech:
        fail(f"{layer} is no routing layer of {args.tech}")
    print(f"tracks: one {layer} track in {every} reserved, by {args.settings}")
    print(f"tracks: reading tracks from {args.def_file}")
    inner_masters = {master: (def_file, settings) for master, def_file, settings in args.inner}
    units, die, tracks, placements = read_def(args.def_file, set(inner_masters))
    print(f"tracks: reading {args.lef}")
    name, width, height, shapes, polygons = read_macro(args.lef, args.macro, units)
    print(f"tracks: macro {name}, {width / units:.3f} x {height / units:.3f} um")
    if polygons:
        print(f"tracks: {polygons} polygons taken by their bounding boxes, which can only close more tracks")
    if (width, height) != (die[2] - die[0], die[3] - die[1]):
        fail(f"the macro's size differs from the die of {args.def_file}")

    # Reserved tracks of the level itself, over its whole outline
    horizontal = tech[layer]["horizontal"]
    origin = die[1] if horizontal else die[0]
    positions = [position - origin for position in reserved_positions(tracks, layer, horizontal, every, args.def_file)]
    checks = [(name, layer, horizontal, positions, 0, width if horizontal else height)]

    # Reserved tracks of each inner block, over that block, with its placement applied
    for master, (def_file, settings) in inner_masters.items():
        instances = sorted(placement for placement in placements if placement[1] == master)
        if not instances:
            fail(f"{args.def_file} places no {master}")
        print(f"tracks: reading tracks of {master} from {def_file}")
        inner_units, inner_die, inner_tracks, _ = read_def(def_file, set())
        if inner_units != units:
            fail(f"{def_file} counts {inner_units} units a micron, {args.def_file} {units}")
        inner_layer, inner_every = read_settings(settings)
        if inner_layer not in tech:
            fail(f"{inner_layer} is no routing layer of {args.tech}")
        inner_horizontal = tech[inner_layer]["horizontal"]
        inner_width = inner_die[2] - inner_die[0]
        inner_height = inner_die[3] - inner_die[1]
        inner_origin = inner_die[1] if inner_horizontal else inner_die[0]
        inner_positions = [position - inner_origin for position in
                           reserved_positions(inner_tracks, inner_layer, inner_horizontal, inner_every, def_file)]
        print(f"tracks: {len(instances)} instances of {master}, {len(inner_positions)} reserved {inner_layer} tracks each")
        for instance, _, x, y, orient in instances:
            if orient not in ("N", "S", "FN", "FS"):
                fail(f"{instance} is turned ({orient}), which this check does not follow")
            x -= die[0]
            y -= die[1]
            if inner_horizontal:
                flipped = orient in ("FS", "S")
                placed = [y + (inner_height - position if flipped else position) for position in inner_positions]
                low, high = x, x + inner_width
            else:
                flipped = orient in ("FN", "S")
                placed = [x + (inner_width - position if flipped else position) for position in inner_positions]
                low, high = y, y + inner_height
            checks.append((f"{instance} ({master} {orient})", inner_layer, inner_horizontal, sorted(placed), low, high))

    # A track is open where no shape on its layer comes nearer its centre line than half a wire and the spacing
    failures = 0
    for label, track_layer, track_horizontal, positions, low, high in checks:
        clearance = round((tech[track_layer]["width"] / 2 + tech[track_layer]["spacing"]) * units)
        layer_shapes = shapes.get(track_layer, [])
        closed = closed_tracks(layer_shapes, track_horizontal, positions, low, high, clearance)
        expected = len(positions)
        verdict = "pass" if expected and not closed else "FAIL"
        print(f"tracks: {verdict} {label}: {expected - len(closed)} of {expected} reserved {track_layer} tracks open"
              f" ({len(layer_shapes)} {track_layer} shapes, clearance {clearance / units:.3f} um)")
        if closed:
            examples = ", ".join(f"{positions[index] / units:.3f}" for index in sorted(closed)[:5])
            print(f"tracks:   closed at {examples} um")
        if closed or not expected:
            failures += 1

    if failures:
        print(f"tracks: {failures} of {len(checks)} track sets have closed tracks")
        print("tracks: FAIL")
        return 1
    print(f"tracks: all {len(checks)} track sets open")
    print("tracks: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
