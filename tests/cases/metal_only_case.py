#!/usr/bin/env python3
# Metal-only ECO case layouts

import sys
from pathlib import Path

import klayout.db as db

folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)

CELL_WIDTH = {"INVx1_ASAP7_75t_R": 162, "NAND2x1_ASAP7_75t_R": 270, "NAND2x2_ASAP7_75t_R": 486,
              "BUFx2_ASAP7_75t_R": 324}
ROW_HEIGHT = 270
BLOCK = (2160, 1080)
DIE = (6480, 2700)

# Write the DEFs: two block copies and three cells of the top's own, one of them a spare
components = {
    "u_block0": ("case_block", "FIXED", 1080, 270, "N"),
    "u_block1": ("case_block", "FIXED", 3672, 270, "N"),
    "u_inv0": ("INVx1_ASAP7_75t_R", "PLACED", 1080, 1620, "N"),
    "u_nand0": ("NAND2x1_ASAP7_75t_R", "PLACED", 1620, 1620, "N"),
    "u_spare0": ("NAND2x2_ASAP7_75t_R", "PLACED", 2160, 1890, "FS"),
}
nets = {
    "n_in": "( PIN in ) ( u_inv0 A ) + USE SIGNAL + ROUTED M2 ( 1000 1701 ) ( 1134 * )",
    "n_mid": "( u_inv0 Y ) ( u_nand0 A ) + USE SIGNAL + ROUTED M2 ( 1188 1755 ) ( 1674 * )",
    "n_out": "( u_nand0 Y ) ( PIN out ) + USE SIGNAL + ROUTED M2 ( 1782 1809 ) ( 5400 * )",
}


def write_def(name, components, nets):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN metal_case ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
    for row in range(DIE[1] // ROW_HEIGHT - 2):
        orientation = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} asap7sc7p5t 216 {270 + row * ROW_HEIGHT} {orientation} DO 112 BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for instance, (master, status, x, y, orientation) in components.items():
        lines.append(f"    - {instance} {master} + {status} ( {x} {y} ) {orientation} ;")
    lines += ["END COMPONENTS", "PINS 2 ;"]
    for pin, net, direction, x, y in (("in", "n_in", "INPUT", 0, 1701), ("out", "n_out", "OUTPUT", DIE[0], 1809)):
        lines += [f"    - {pin} + NET {net} + DIRECTION {direction} + USE SIGNAL", "      + PORT",
                  "        + LAYER M2 ( -18 -9 ) ( 18 9 )", f"        + PLACED ( {x} {y} ) N ;"]
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for net, text in nets.items():
        lines.append(f"    - {net} {text} ;")
    lines += ["END NETS", "END DESIGN", ""]
    (folder / name).write_text("\n".join(lines))


write_def("base.def", components, nets)

# Rewire the spare onto the output and route that net again
eco_nets = dict(nets)
eco_nets["n_out"] = "( u_spare0 Y ) ( PIN out ) + USE SIGNAL + ROUTED M2 ( 2400 1917 ) ( 5400 * )"
eco_nets["n_mid"] = "( u_inv0 Y ) ( u_nand0 A ) ( u_spare0 A ) + USE SIGNAL + ROUTED M2 ( 1188 1755 ) ( 2300 * )"
write_def("eco.def", components, eco_nets)

moved = dict(components)
moved["u_inv0"] = ("INVx1_ASAP7_75t_R", "PLACED", 1134, 1620, "N")
write_def("moved.def", moved, eco_nets)

remastered = dict(components)
remastered["u_nand0"] = ("NAND2x2_ASAP7_75t_R", "PLACED", 1620, 1620, "N")
write_def("remastered.def", remastered, eco_nets)

turned = dict(components)
turned["u_inv0"] = ("INVx1_ASAP7_75t_R", "PLACED", 1080, 1620, "FN")
write_def("turned.def", turned, eco_nets)

fixed = dict(components)
fixed["u_nand0"] = ("NAND2x1_ASAP7_75t_R", "FIXED", 1620, 1620, "N")
write_def("fixed.def", fixed, eco_nets)

added = dict(components)
added["u_inv1"] = ("INVx1_ASAP7_75t_R", "PLACED", 2700, 1620, "N")
write_def("added.def", added, eco_nets)

removed = {name: item for name, item in components.items() if name != "u_spare0"}
write_def("removed.def", removed, eco_nets)

# Cut the ECO's DEF off inside its nets, as a write that stopped early leaves it
text = (folder / "eco.def").read_text()
(folder / "cut.def").write_text(text[:text.index("- n_out")])

# Draw each cell with a well, fins, gates, local interconnect, contacts and M1 (1 nm units)
layout = db.Layout()
layout.dbu = 0.001
cells = {}
for name, width in CELL_WIDTH.items():
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(100, 0)).insert(db.Box(0, 0, width, ROW_HEIGHT))
    cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 135, width, ROW_HEIGHT))
    cell.shapes(layout.layer(1, 251)).insert(db.Text("VDD", db.Trans(db.Vector(width // 2, 250))))
    cell.shapes(layout.layer(11, 0)).insert(db.Box(27, 27, width - 27, 243))
    for fin in range(27, ROW_HEIGHT, 27):
        cell.shapes(layout.layer(2, 0)).insert(db.Box(0, fin - 3, width, fin + 3))
    for gate in range(54, width, 54):
        cell.shapes(layout.layer(7, 0)).insert(db.Box(gate - 10, 0, gate + 10, ROW_HEIGHT))
        cell.shapes(layout.layer(17, 0)).insert(db.Box(gate + 17, 40, gate + 37, 230))
        cell.shapes(layout.layer(18, 0)).insert(db.Box(gate + 18, 120, gate + 36, 138))
    cell.shapes(layout.layer(19, 0)).insert(db.Box(0, -9, width, 9))
    cell.shapes(layout.layer(19, 0)).insert(db.Box(0, ROW_HEIGHT - 9, width, ROW_HEIGHT + 9))
    cells[name] = cell

# Place the block twice in the top. Only the block holds BUFx2, so a change to that cell shows in both copies.
block = layout.create_cell("case_block")
block.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, BLOCK[0], BLOCK[1]))
x = 216
for name in ("BUFx2_ASAP7_75t_R", "INVx1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R"):
    block.insert(db.CellInstArray(cells[name].cell_index(), db.Trans(db.Vector(x, 270))))
    x += CELL_WIDTH[name] + 108
block.shapes(layout.layer(20, 0)).insert(db.Box(300, 400, 1500, 418))
top = layout.create_cell("metal_case")
top.shapes(layout.layer(235, 0)).insert(db.Box(0, 0, DIE[0], DIE[1]))
for instance, (master, _, x, y, orientation) in components.items():
    cell = block if master == "case_block" else cells[master]
    trans = db.Trans(db.Trans.M0, db.Vector(x, y + ROW_HEIGHT)) if orientation == "FS" else db.Trans(db.Vector(x, y))
    top.insert(db.CellInstArray(cell.cell_index(), trans))
top.shapes(layout.layer(20, 0)).insert(db.Box(1188, 1746, 1674, 1764))
top.shapes(layout.layer(20, 0)).insert(db.Box(1782, 1800, 5400, 1818))
layout.write(str(folder / "base.gds"))


def variant(source, name, change):
    copy = db.Layout()
    copy.read(str(folder / source))
    change(copy)
    copy.write(str(folder / name))


# Reroute two top wires and add a via, the way the ECO does
def reroute(copy):
    top = copy.cell("metal_case")
    wires = top.shapes(copy.layer(20, 0))
    wires.clear()
    wires.insert(db.Box(1188, 1746, 2300, 1764))
    wires.insert(db.Box(2400, 1908, 5400, 1926))
    top.shapes(copy.layer(21, 0)).insert(db.Box(2291, 1746, 2309, 1764))


variant("base.gds", "eco.gds", reroute)


# Move one gate of the buffer that only the block holds by 8 nm
def move_gate(copy):
    gates = copy.cell("BUFx2_ASAP7_75t_R").shapes(copy.layer(7, 0))
    gate = next(iter(gates.each()))
    gate.transform(db.Trans(db.Vector(8, 0)))


variant("eco.gds", "gate_moved.gds", move_gate)


# Add one shape on a layer that the layer map does not list
def odd_layer(copy):
    copy.cell("metal_case").shapes(copy.layer(63, 0)).insert(db.Box(100, 100, 200, 200))


variant("eco.gds", "odd_layer.gds", odd_layer)
print(f"metal only case: layouts in {folder}")
