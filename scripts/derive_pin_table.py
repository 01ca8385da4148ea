#!/usr/bin/env python3
# Pin tables of the 768-queue derivative
"""Write a derivative level's pin table from the released level's.

Each pin keeps its edge, layer and order. On the slice, a pin on the outer or spine edge keeps its share
of the die's width, on the nearest M5 track, and moves with its edge. On the top, the pins of the west edge
at the spine move with the spine. The top's pipe and clock pins are left out, because the floorplan puts each
pipe pin over the slice pin that it feeds, which the slice's own table holds, and the clock pins on the
trunk's row.
"""

import argparse
import re
import sys
from pathlib import Path

M5_PITCH = 0.048
M5_OFFSET = 0.012
# Moves of the west edge keep both the M4 (48 nm) and the M6 (64 nm) track grids
SPINE_STEP = 0.192
# The top's floorplan puts its clock pins on the trunk's row itself
CLOCK_PINS = ("core_clk", "mgmt_clk")


def fail(message):
    print(f"pins: {message}")
    print("pins: FAIL")
    sys.exit(1)


def read_table(path):
    rows = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, layer, *box = line.split()
        rows.append((name, layer, [float(value) for value in box]))
    if not rows:
        fail(f"{path} holds no pin")
    return rows


def slice_rows(rows, width, height, new_width, new_height):
    out = []
    for name, layer, (x1, y1, x2, y2) in rows:
        if layer != "M5":
            fail(f"{name} is on {layer}; the slice's pins are all on M5")
        if y1 < 1e-6:
            low, high = y1, y2
        elif abs(y2 - height) < 1e-6:
            low, high = y1 + new_height - height, new_height
        else:
            fail(f"{name} is on neither the outer nor the spine edge")
        centre = (x1 + x2) / 2 * new_width / width
        centre = M5_OFFSET + round((centre - M5_OFFSET) / M5_PITCH) * M5_PITCH
        half = (x2 - x1) / 2
        out.append((name, layer, (centre - half, low, centre + half, high)))
    return out


def top_rows(rows, shift):
    out = []
    for name, layer, (x1, y1, x2, y2) in rows:
        if re.match(r"p\d+_", name) or name in CLOCK_PINS:
            continue
        if x1 > 1e-6:
            fail(f"{name} is not on the west edge")
        out.append((name, layer, (x1, y1 + shift, x2, y2 + shift)))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=("slice", "top"))
    parser.add_argument("source", type=Path, help="the released level's pin table")
    parser.add_argument("out", type=Path, help="the derivative's pin table")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="released slice die, um")
    parser.add_argument("--new-die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="derivative slice die, um")
    args = parser.parse_args()

    rows = read_table(args.source)
    (width, height), (new_width, new_height) = args.die, args.new_die
    if args.level == "slice":
        out = slice_rows(rows, width, height, new_width, new_height)
        what = f"aqm_slice_q768, for its {new_width:.3f} x {new_height:.3f} um die"
    else:
        # The spine sits above one row of slices, so it moves by the change in slice height
        shift = round((new_height - height) / SPINE_STEP) * SPINE_STEP
        out = top_rows(rows, shift)
        what = f"aqm_top_q768 on the west edge at the spine, moved {shift:.3f} um with it"
    names = [name for name, _, _ in out]
    if len(set(names)) != len(names):
        fail("a pin name repeats")
    places = [(layer, box) for _, layer, box in out]
    if len(set((layer, round(box[0], 3), round(box[1], 3)) for layer, box in places)) != len(places):
        fail("two pins fall on one place")
    lines = [f"# Signal pins of {what}. Written by scripts/derive_pin_table.py from {args.source.name}; do not edit.",
             "# name layer x1 y1 x2 y2 (um)"]
    for name, layer, box in sorted(out):
        lines.append(f"{name} {layer} " + " ".join(f"{value:.3f}" for value in box))
    args.out.write_text("\n".join(lines) + "\n")
    print(f"pins: wrote {len(out)} pins to {args.out}")


if __name__ == "__main__":
    main()
