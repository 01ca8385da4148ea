#!/usr/bin/env python3
# Layout picture from a GDS

import argparse
import operator
import os
import sys
from pathlib import Path

import klayout.lay as lay

PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))

# Shown layers, bottom first. The kit's layer colors are near-white pastels that merge into one grey at
# block scale, so each shown layer takes a saturated color of its own.
LAYERS = (
    ("100/0", 0x505050),
    ("20/0", 0x2060FF),
    ("30/0", 0x20C040),
    ("40/0", 0xE0E020),
    ("50/0", 0xFF8000),
    ("60/0", 0xFF2080),
    ("70/0", 0xA040FF),
)
SOLID = 0


def fail(message):
    print(f"image: {message}")
    print("image: FAIL")
    sys.exit(1)


# Keep the kit's properties of each shown layer
def layer_nodes(view, properties):
    view.load_layer_props(str(properties))
    nodes = {}
    entry = view.begin_layers()
    while not entry.at_end():
        node = entry.current()
        nodes[node.source.split("@")[0]] = node.dup()
        entry.next()
    view.clear_layers()
    for source, color in LAYERS:
        if source not in nodes:
            fail(f"layer {source} is not in {properties}")
        node = nodes[source]
        node.fill_color = node.frame_color = 0xFF000000 | color
        node.dither_pattern = SOLID
        node.visible = True
        view.insert_layer(view.end_layers(), node)
        print(f"image: layer {node.name.split()[-2]} ({source})")


# Average each block of pixels into one, so that wires far finer than a pixel show as density
def shrink(pixels, block, width, height):
    data = pixels.to_bytes()[8:]
    stride = 4 * width * block
    small = lay.PixelBuffer(width, height)
    for y in range(height):
        sums = [[0] * width for _ in range(3)]
        for row in range(block):
            start = (y * block + row) * stride
            line = data[start:start + stride]
            for channel in range(3):
                parts = [line[4 * k + channel::4 * block] for k in range(block)]
                sums[channel] = list(map(operator.add, sums[channel], map(sum, zip(*parts))))
        count = block * block
        blue, green, red = sums
        for x in range(width):
            small.set_pixel(x, y, 0xFF000000 | (red[x] // count) << 16 | (green[x] // count) << 8 | blue[x] // count)
    return small


def main():
    parser = argparse.ArgumentParser(description="Draw a GDS to a PNG with the kit's layer properties")
    parser.add_argument("gds", type=Path)
    parser.add_argument("png", type=Path)
    parser.add_argument("width", type=int)
    parser.add_argument("--layers", type=Path, default=PLATFORM_DIR / "KLayout" / "asap7.lyp")
    parser.add_argument("--depth", type=int, default=10)
    parser.add_argument("--block", type=int, default=16)
    args = parser.parse_args()

    if not args.gds.is_file():
        fail(f"no GDS at {args.gds}")

    # Read the layout
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("text-visible", "false")
    view.load_layout(str(args.gds), False)
    layout = view.active_cellview().layout()
    top = layout.top_cell()
    box = top.dbbox()
    print(f"image: {args.gds.name}, top cell {top.name}, {box.width():.3f} x {box.height():.3f} um")

    # Pick layers and depth
    layer_nodes(view, args.layers)
    view.max_hier_levels = args.depth
    view.zoom_box(box)

    # Draw large, then average down to the asked width
    height = round(args.width * box.height() / box.width())
    large = view.get_pixels_with_options(args.width * args.block, height * args.block, 0, 1, 0, box)
    print(f"image: drawn at {args.width * args.block} x {height * args.block} px, depth {args.depth}")
    small = shrink(large, args.block, args.width, height)

    args.png.parent.mkdir(parents=True, exist_ok=True)
    small.write_png(str(args.png))
    print(f"image: wrote {args.png}, {args.width} x {height} px")


if __name__ == "__main__":
    main()
