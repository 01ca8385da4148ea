#!/usr/bin/env python3
# Metal-only ECO comparison

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
SHOWN = 10

# Layers below M1 by their name in the platform's layer map. V0 is the contact from the local interconnect up
# to M1, so it belongs to the cells and not to the routing.
BELOW_M1 = {
    "WELL": "n-well",
    "FIN": "fins",
    "ACTIVE": "active",
    "GATE": "gates",
    "DUMMY": "dummy gates",
    "GCUT": "gate cut",
    "NSELECT": "n+ select implant",
    "PSELECT": "p+ select implant",
    "SLVT": "SLVT threshold implant",
    "LVT": "LVT threshold implant",
    "SRAMVT": "SRAM threshold implant",
    "P_SUB": "substrate pin and label",
    "SDT": "source-drain trench contact",
    "LISD": "source-drain local interconnect",
    "LIG": "gate local interconnect",
    "V0": "contact from the local interconnect to M1",
}

# Outlines and markers are not masks, but they follow the cells' places and the die, so they are held too
MARKERS = {
    "BOUNDARY": "cell outlines",
    "DIEAREA": "die and block outlines",
    "DIE AREA": "die and block outlines",
    "SRAMDRC": "SRAM rule marker",
    "TEXT": "text marker",
    "COMP": "text marker",
}

METALS = {f"M{number}" for number in range(1, 10)} | {f"V{number}" for number in range(1, 10)}


class Failure(Exception):
    pass


def say(message):
    print(f"metal only: {message}", flush=True)


def micron(value, units):
    return f"{value / units:.3f}"


def def_section(text, keyword, path, required=True):
    match = re.search(rf"^{keyword}\s+(\d+)\s*;(.*?)^END\s+{keyword}\b", text, re.M | re.S)
    if not match:
        if required:
            raise Failure(f"{path} has no {keyword} section")
        return {}
    entries = {}
    for entry in match.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        if not entry.startswith("- "):
            raise Failure(f"{path}: unparsed {keyword} entry '{entry[:80]}'")
        name = entry.split()[1]
        if name in entries:
            raise Failure(f"{path}: {keyword} holds {name} twice")
        entries[name] = entry
    if len(entries) != int(match.group(1)):
        raise Failure(f"{path}: {keyword} declares {match.group(1)} entries and holds {len(entries)}")
    return entries


def placement(entry, path):
    fields = entry.split()
    match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if match:
        status, x, y, orientation = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    elif "+ UNPLACED" in entry:
        status, x, y, orientation = "UNPLACED", None, None, None
    else:
        raise Failure(f"{path}: component {fields[1]} has no placement")
    return {"master": fields[2], "status": status, "x": x, "y": y, "orientation": orientation}


def read_def(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    text = path.read_text(errors="replace")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
    if not design or not units or not die:
        raise Failure(f"{path} has no DESIGN, UNITS or DIEAREA statement")
    rows = {}
    for row in re.finditer(r"^ROW\s+(\S+)\s+(.*?);", text, re.M | re.S):
        rows[row.group(1)] = " ".join(row.group(2).split())
    components = def_section(text, "COMPONENTS", path)
    layout = {
        "design": design.group(1),
        "units": int(units.group(1)),
        "die": " ".join(die.group(1).split()),
        "rows": rows,
        "components": {name: placement(entry, path) for name, entry in components.items()},
        "pins": def_section(text, "PINS", path, required=False),
        "nets": def_section(text, "NETS", path),
        "special": def_section(text, "SPECIALNETS", path, required=False),
    }
    say(f"DEF: read {path}: {layout['design']}, {len(components)} components, {len(rows)} rows, "
        f"{len(layout['pins'])} pins, {len(layout['nets'])} nets")
    return layout


def connections(entry):
    return entry.split(" + ", 1)[0]


def list_names(label, names, describe):
    names = sorted(names)
    for name in names[:SHOWN]:
        say(f"  {label} {describe(name)}")
    if len(names) > SHOWN:
        say(f"  ... and {len(names) - SHOWN} more {label}")


def compare_def(base_path, eco_path):
    base = read_def(base_path)
    eco = read_def(eco_path)
    problems = []

    # Check the design, units, die and rows
    for key in ("design", "units", "die"):
        if base[key] != eco[key]:
            problems.append(f"{key} differs: {base[key]} against {eco[key]}")
    rows_changed = {name for name in base["rows"].keys() & eco["rows"].keys()
                    if base["rows"][name] != eco["rows"][name]}
    rows_added = eco["rows"].keys() - base["rows"].keys()
    rows_removed = base["rows"].keys() - eco["rows"].keys()
    if rows_changed or rows_added or rows_removed:
        problems.append(f"rows: {len(rows_added)} added, {len(rows_removed)} removed, {len(rows_changed)} changed")
        list_names("row", rows_added | rows_removed | rows_changed, str)

    # Compare every instance's master, place, orientation and status
    units = base["units"]
    before = base["components"]
    after = eco["components"]
    added = after.keys() - before.keys()
    removed = before.keys() - after.keys()
    kept = before.keys() & after.keys()
    remastered = {name for name in kept if before[name]["master"] != after[name]["master"]}
    moved = {name for name in kept if (before[name]["x"], before[name]["y"]) != (after[name]["x"], after[name]["y"])}
    turned = {name for name in kept if before[name]["orientation"] != after[name]["orientation"]}
    restated = {name for name in kept if before[name]["status"] != after[name]["status"]}

    def where(item):
        if item["x"] is None:
            return "unplaced"
        return f"({micron(item['x'], units)}, {micron(item['y'], units)}) {item['orientation']} {item['status']}"

    say(f"DEF: {len(added)} instances added, {len(removed)} removed, {len(moved)} moved, {len(turned)} re-oriented, "
        f"{len(remastered)} re-mastered, {len(restated)} with another placement status")
    list_names("added", added, lambda name: f"{name} ({after[name]['master']}) at {where(after[name])}")
    list_names("removed", removed, lambda name: f"{name} ({before[name]['master']}) at {where(before[name])}")
    list_names("moved", moved, lambda name: f"{name} from {where(before[name])} to {where(after[name])}")
    list_names("re-oriented", turned - moved,
               lambda name: f"{name} from {before[name]['orientation']} to {after[name]['orientation']}")
    list_names("re-mastered", remastered,
               lambda name: f"{name} from {before[name]['master']} to {after[name]['master']}")
    list_names("status changed", restated - moved - turned,
               lambda name: f"{name} from {before[name]['status']} to {after[name]['status']}")
    if added or removed or moved or turned or remastered or restated:
        problems.append("the instances differ")

    # Compare the pins' nets, directions, shapes and places
    pins_added = eco["pins"].keys() - base["pins"].keys()
    pins_removed = base["pins"].keys() - eco["pins"].keys()
    pins_changed = {name for name in base["pins"].keys() & eco["pins"].keys()
                    if base["pins"][name] != eco["pins"][name]}
    if pins_added or pins_removed or pins_changed:
        problems.append(f"pins: {len(pins_added)} added, {len(pins_removed)} removed, {len(pins_changed)} changed")
        list_names("pin", pins_added | pins_removed | pins_changed, str)

    # Count the nets that were routed again, which a metal-only change allows
    for key, label in (("nets", "nets"), ("special", "special nets")):
        old = base[key]
        new = eco[key]
        common = old.keys() & new.keys()
        rewired = {name for name in common if old[name] != new[name]}
        reconnected = {name for name in rewired if connections(old[name]) != connections(new[name])}
        say(f"DEF: {len(rewired)} {label} with other wiring ({len(reconnected)} of them with other connections), "
            f"{len(new.keys() - old.keys())} added, {len(old.keys() - new.keys())} removed (allowed)")
        list_names("rerouted", rewired, str)

    for problem in problems:
        say(f"DEF: {problem}")
    return not problems, base, eco


def layer_names(lyp_path, lyt_path):
    names = collections.defaultdict(set)
    for path in (lyp_path, lyt_path):
        if not path.is_file():
            raise Failure(f"missing layer map {path}")
    try:
        for properties in ElementTree.parse(lyp_path).iter("properties"):
            source = properties.findtext("source") or ""
            match = re.match(r"\s*(\d+)/(\d+)", source)
            name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "").split()
            if match and name:
                if name[-1] in PURPOSES or name[-1] == "PIN":
                    name = name[:-1]
                names[(int(match.group(1)), int(match.group(2)))].add(" ".join(name).upper())
        layer_map = ElementTree.parse(lyt_path).findtext("reader-options/lefdef/layer-map") or ""
    except ElementTree.ParseError as error:
        raise Failure(f"cannot read the layer map: {error}")
    pairs = re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", layer_map)
    if not pairs:
        raise Failure(f"{lyt_path} has no LEF/DEF layer map")
    for name, layer, datatype in pairs:
        names[(int(layer), int(datatype))].add(name.split(".")[0].upper())
    return names


def classify(info, names):
    found = names.get((info.layer, info.datatype))
    if not found:
        raise Failure(f"cannot classify layer {info.layer}/{info.datatype}: the platform's layer map does not list it")
    kinds = set()
    for name in found:
        if name in BELOW_M1:
            kinds.add(("below", BELOW_M1[name]))
        elif name in MARKERS:
            kinds.add(("marker", MARKERS[name]))
        elif name in METALS:
            kinds.add(("metal", name))
        else:
            raise Failure(f"cannot classify layer {info.layer}/{info.datatype} ({name})")
    if len({kind for kind, _ in kinds}) != 1:
        raise Failure(f"layer {info.layer}/{info.datatype} has names of two kinds: {sorted(found)}")
    kind = next(iter(kinds))[0]
    return kind, "/".join(sorted(found)), "; ".join(sorted({about for _, about in kinds}))


def read_gds(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Failure(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def placements(layout, top):
    counts = collections.Counter({top.cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        if not counts[cell_index]:
            continue
        for instance in layout.cell(cell_index).each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            counts[instance.cell_index] += counts[cell_index] * size
    return counts


def text_strings(layout, index):
    strings = set()
    for cell in layout.each_cell():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            strings.add(shape.text_string)
    return strings


# Texts are compared as small boxes at their places, one string at a time, since a region drops them
def texts_differ(layouts, key, store):
    indexes = [layout.find_layer(key[0], key[1]) for layout, _ in layouts]
    strings = set()
    for (layout, _), index in zip(layouts, indexes):
        if index is not None:
            strings |= text_strings(layout, index)
    count = 0
    for string in sorted(strings):
        boxes = []
        for (layout, top), index in zip(layouts, indexes):
            if index is None:
                boxes.append(db.Region())
                continue
            texts = db.Texts(top.begin_shapes_rec(index), store) if store else db.Texts(top.begin_shapes_rec(index))
            boxes.append(texts.with_text(string, False).polygons(1))
        count += (boxes[0] ^ boxes[1]).count()
    return len(strings), count


def compare_gds(base_path, eco_path, base_def, eco_def, names, flat, threads):
    start = time.time()
    base, base_top = read_gds(base_path)
    eco, eco_top = read_gds(eco_path)
    say(f"GDS: read both in {time.time() - start:.1f} s")
    problems = []
    if base_top.name != eco_top.name:
        problems.append(f"top cells differ: {base_top.name} against {eco_top.name}")
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise Failure(f"database units differ: {base.dbu} against {eco.dbu}")

    # Classify every layer of either file
    layers = {}
    for layout in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = info
    kinds = {key: classify(info, names) for key, info in sorted(layers.items())}
    for kind, title in (("below", "below M1"), ("marker", "outline and marker"), ("metal", "metal and via")):
        listed = [f"{key[0]}/{key[1]} {name}" + (f" ({about})" if kind != "metal" else "")
                  for key, (group, name, about) in kinds.items() if group == kind]
        say(f"GDS: {title} layers: {', '.join(listed) if listed else 'none'}")

    # Find each DEF master in its GDS and count the placements below the top cell. A DEF that could not be read
    # leaves the masters out, and its part has failed.
    for layout, top, design, label in ((base, base_top, base_def, "base"), (eco, eco_top, eco_def, "ECO")):
        counts = placements(layout, top)
        masters = {item["master"] for item in design["components"].values()} if design else set()
        missing = sorted(master for master in masters if not layout.has_cell(master))
        if missing:
            problems.append(f"{label} GDS has no cell for {len(missing)} DEF masters: {', '.join(missing[:SHOWN])}")
        for master in sorted(masters - set(missing)):
            cell = layout.cell(master)
            if cell.child_instances() and not cell.is_empty():
                say(f"GDS: {label}: {master} placed {counts[cell.cell_index()]} times, compared with all it holds")
        below = [layout.find_layer(key[0], key[1]) for key, (kind, _, _) in kinds.items() if kind == "below"]
        below = [index for index in below if index is not None]
        devices = 0
        for cell_index, count in counts.items():
            cell = layout.cell(cell_index)
            if count and any(not cell.shapes(index).is_empty() for index in below):
                devices += count
            elif count and cell.is_empty():
                say(f"GDS: {label}: {cell.name} has no shapes, {count} placements not compared")
        say(f"GDS: {label}: {devices} placements of cells with shapes below M1 under {top.name}")

    # Compare each layer as merged shapes over the whole top cell, slices and cells included
    store = None
    if not flat:
        store = db.DeepShapeStore()
        store.threads = threads
    differing_metal = []
    held = 0
    for key, (kind, name, _) in kinds.items():
        step = time.time()
        label = f"{key[0]}/{key[1]} ({name})"
        base_index = base.find_layer(key[0], key[1])
        eco_index = eco.find_layer(key[0], key[1])
        regions = []
        for layout, top, index in ((base, base_top, base_index), (eco, eco_top, eco_index)):
            if index is None:
                regions.append(db.Region())
            elif store:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
            else:
                regions.append(db.Region(top.begin_shapes_rec(index)))
        difference = regions[0] ^ regions[1]
        same = difference.is_empty()
        if kind == "metal":
            if not same:
                differing_metal.append(f"{key[0]}/{key[1]} {name}")
            continue
        held += 1
        strings, moved = texts_differ(((base, base_top), (eco, eco_top)), key, store)
        if same and not moved:
            texts = ", texts the same" if strings else ""
            say(f"GDS: {label}: same, {regions[0].count()} shapes{texts} ({time.time() - step:.1f} s)")
            continue
        problems.append(f"{label} differs")
        if moved:
            say(f"GDS: {label}: {moved} texts differ")
        if not same:
            area = difference.area() * base.dbu * base.dbu
            box = difference.bbox().to_dtype(base.dbu)
            say(f"GDS: {label}: {difference.count()} polygons of difference, {area:.4f} um2, within "
                f"({box.left:.3f}, {box.bottom:.3f}) ({box.right:.3f}, {box.top:.3f}) um")
    say(f"GDS: metal and via layers that differ (allowed): {', '.join(differing_metal) if differing_metal else 'none'}")
    say(f"GDS: {held} layers held, compared {'flat' if flat else 'hierarchically'} in {time.time() - start:.1f} s")
    for problem in problems:
        say(f"GDS: {problem}")
    return not problems


def main():
    parser = argparse.ArgumentParser(description="Compare a base layout with its metal-only ECO")
    parser.add_argument("--base", nargs=2, type=Path, required=True, metavar=("DEF", "GDS"))
    parser.add_argument("--eco", nargs=2, type=Path, required=True, metavar=("DEF", "GDS"))
    parser.add_argument("--lyp", type=Path, default=PLATFORM_DIR / "KLayout" / "asap7.lyp")
    parser.add_argument("--lyt", type=Path, default=PLATFORM_DIR / "KLayout" / "asap7.lyt")
    parser.add_argument("--flat", action="store_true", help="compare flat regions instead of deep ones, as a cross-check (15 times slower at the top)")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    start = time.time()

    try:
        say(f"DEF: {args.base[0]} against {args.eco[0]}")
        def_ok, base_def, eco_def = compare_def(args.base[0], args.eco[0])
    except Failure as error:
        say(f"DEF: {error}")
        def_ok, base_def, eco_def = False, None, None
    say(f"{'PASS' if def_ok else 'FAIL'} def")

    try:
        say(f"GDS: {args.base[1]} against {args.eco[1]}")
        names = layer_names(args.lyp, args.lyt)
        gds_ok = compare_gds(args.base[1], args.eco[1], base_def, eco_def, names, args.flat, args.threads)
    except Failure as error:
        say(f"GDS: {error}")
        gds_ok = False
    say(f"{'PASS' if gds_ok else 'FAIL'} gds")

    say(f"{'PASS' if def_ok and gds_ok else 'FAIL'} in {time.time() - start:.1f} s")
    return 0 if def_ok and gds_ok else 1


if __name__ == "__main__":
    sys.exit(main())
