#!/usr/bin/env python3
# Pin tables of a level

import argparse
import re
import sys
from pathlib import Path


def fail(message):
    print(f"pins: {message}")
    print("pins: FAIL")
    sys.exit(1)


# Read the signal pins of a DEF as absolute boxes in um, with their placement status
def def_pins(path):
    if not path.is_file():
        fail(f"no DEF {path}")
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    start = re.search(r"^PINS (\d+) ;", text, re.M)
    end = re.search(r"^END PINS", text, re.M)
    if not units or not start or not end:
        fail(f"{path} has no UNITS or PINS section")
    scale = int(units.group(1))
    pins = {}
    blocks = re.split(r"\n\s*- ", "\n" + text[start.end():end.start()])[1:]
    if len(blocks) != int(start.group(1)):
        fail(f"{path} declares {start.group(1)} pins and holds {len(blocks)}")
    for block in blocks:
        name = block.split()[0]
        if "+ SPECIAL" in block:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        places = re.findall(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if len(layers) != 1 or len(places) != 1:
            fail(f"pin {name} in {path} has {len(layers)} shapes and {len(places)} places, not one of each")
        layer, x1, y1, x2, y2 = layers[0]
        status, x, y, orient = places[0]
        if orient != "N":
            fail(f"pin {name} in {path} is turned ({orient}), which the table does not hold")
        x, y = int(x), int(y)
        box = tuple((value + offset) / scale for value, offset in
                    zip((int(x1), int(y1), int(x2), int(y2)), (x, y, x, y)))
        pins[name] = (layer, box, status)
    return pins


def read_table(path):
    if not path.is_file():
        fail(f"no pin table {path}")
    pins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            fail(f"{path}:{number}: expected name, layer and four coordinates")
        try:
            pins[fields[0]] = (fields[1], tuple(float(value) for value in fields[2:]))
        except ValueError:
            fail(f"{path}:{number}: a coordinate is not a number")
    if not pins:
        fail(f"{path} holds no pin")
    return pins


def write_table(def_path, status, source, out):
    pins = def_pins(def_path)
    chosen = sorted(name for name, (_, _, placed) in pins.items() if status in ("any", placed))
    if not chosen:
        fail(f"no {status} pin in {def_path}")
    lines = [f"# Signal pins of {source}, from its final DEF. Written by scripts/pin_table.py; do not edit.",
             "# name layer x1 y1 x2 y2 (um)"]
    for name in chosen:
        layer, box, _ = pins[name]
        lines.append(f"{name} {layer} " + " ".join(f"{value:.3f}" for value in box))
    out.write_text("\n".join(lines) + "\n")
    print(f"pins: wrote {len(chosen)} pins to {out}")


def check_table(def_path, table_path):
    table = read_table(table_path)
    pins = def_pins(def_path)
    print(f"pins: {len(table)} pins in {table_path}, {len(pins)} signal pins in {def_path}")
    moved = []
    for name, (layer, box) in sorted(table.items()):
        if name not in pins:
            moved.append(f"{name} is missing")
            continue
        placed_layer, placed_box, _ = pins[name]
        if placed_layer != layer or any(abs(a - b) > 0.0005 for a, b in zip(placed_box, box)):
            moved.append(f"{name} on {placed_layer} at {placed_box}, the table has {layer} at {box}")
    for line in moved[:10]:
        print(f"pins: {line}")
    if moved:
        print(f"pins: {len(moved)} of {len(table)} pins differ from the table")
        print("pins: FAIL")
        sys.exit(1)
    print(f"pins: pass, all {len(table)} pins as in the table")
    print("pins: PASS")


def main():
    parser = argparse.ArgumentParser(description="Write a level's pin table from a DEF, or check a DEF against it")
    parser.add_argument("def_path", type=Path, help="final DEF of the level")
    parser.add_argument("table", type=Path, help="pin table")
    parser.add_argument("--write", action="store_true", help="write the table from the DEF")
    parser.add_argument("--status", default="any", help="placement status of the pins to write, or any")
    parser.add_argument("--source", default="the level", help="what the DEF is, for the table's header")
    args = parser.parse_args()
    if args.write:
        write_table(args.def_path, args.status, args.source, args.table)
    else:
        check_table(args.def_path, args.table)


if __name__ == "__main__":
    main()
