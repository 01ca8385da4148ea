#!/usr/bin/env python3
# DRC windows of an ECO's changed net

import sys
from pathlib import Path

import klayout.db as db

folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)

HEADER = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN {design} ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( {width} 10000 ) ;
"""

KEPT = """    - kept ( u_inv0 Y ) ( u_inv1 A ) + USE SIGNAL
      + ROUTED M2 ( 2000 5000 ) ( 6000 * )
      NEW M1 ( 2000 5000 ) VIA12
      NEW M1 ( 6000 5000 ) VIA12 ;
"""


def write_def(name, moved):
    text = HEADER.format(design="drc_case", width=20000)
    text += "COMPONENTS 0 ;\nEND COMPONENTS\nSPECIALNETS 0 ;\nEND SPECIALNETS\n"
    text += "NETS 2 ;\n" + KEPT + moved + "END NETS\nEND DESIGN\n"
    (folder / name).write_text(text)


# Write the base and the ECO, whose net moved is routed again in the east window
write_def("base.def", """    - moved ( u_inv2 Y ) ( u_inv3 A ) + USE SIGNAL
      + ROUTED M2 ( 12000 5000 ) ( 15000 * )
      NEW M1 ( 12000 5000 ) VIA12
      NEW M1 ( 15000 5000 ) VIA12 ;
""")
write_def("eco.def", """    - moved ( u_inv2 Y ) ( u_spare0 A ) + USE SIGNAL
      + ROUTED M2 ( 12000 5000 ) ( 13000 * )
      NEW M3 ( 13000 5000 ) ( * 7000 )
      NEW M2 ( 13000 7000 ) ( 17000 * )
      NEW M2 ( 13000 5000 ) VIA23
      NEW M2 ( 13000 7000 ) VIA23
      NEW M1 ( 12000 5000 ) VIA12
      NEW M1 ( 17000 7000 ) VIA12 ;
""")

# Write an ECO whose changed net holds a line that is not DEF
text = (folder / "eco.def").read_text()
(folder / "eco_garbled.def").write_text(text.replace("NEW M2 ( 13000 7000 ) VIA23", "NEW M2 ( 13000 7000 ) 250 VIA23"))

# Write a top that places the block twice, the east copy mirrored
top = HEADER.format(design="drc_case_top", width=40000)
top += """COMPONENTS 2 ;
    - u_block0 drc_case + FIXED ( 0 0 ) N ;
    - u_block1 drc_case + FIXED ( 20000 0 ) FS ;
END COMPONENTS
END DESIGN
"""
(folder / "top.def").write_text(top)


def write_clip(run, width, offset):
    run.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("drc_case")
    cell.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, width, 10000))
    metal = layout.layer(19, 0)
    for step in range(20):
        x = offset + 1000 + step * 400
        cell.shapes(metal).insert(db.Box(x, 2000, x + 36, 2500))
    layout.write(str(run / "window0.gds"))

    # Stand in for the deck's report and log
    (run / "window0.lyrdb").write_text("<report-database/>\n")
    (run / "window0.log").write_text("DECK FINISHED\n")


# Write one clip of each block window, and one of the top's window over the east copy's east half
write_clip(folder / "block_west", 20000, 0)
write_clip(folder / "block_east", 20000, 10000)
write_clip(folder / "top_east", 40000, 30000)
print(f"drc window case: base and ECO DEFs, a top and three runs in {folder}")
