#!/usr/bin/env python3
# DRC window clips with two on one window

import sys
from pathlib import Path

import klayout.db as db

folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)

# Write two clips of a 20 x 10 um die, both in its west window
for number in range(2):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("drc_case")
    top.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, 20000, 10000))
    metal = layout.layer(19, 0)
    for step in range(20):
        x = 1000 + step * 400 + number * 100
        top.shapes(metal).insert(db.Box(x, 2000, x + 36, 2500))
    layout.write(str(folder / f"window{number}.gds"))

    # Stand in for the deck's report and log of each clip
    (folder / f"window{number}.lyrdb").write_text("<report-database/>\n")
    (folder / f"window{number}.log").write_text("DECK FINISHED\n")
print(f"drc window case: two clips of one window in {folder}")
