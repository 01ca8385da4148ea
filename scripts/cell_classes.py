#!/usr/bin/env python3
# Cell classes of a placed design against its synthesized netlist

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

STANDARD = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({NAME})\s+({NAME})\s*\(", re.M)

# Added cells by the name that the flow step gives them, first match wins
ADDED = (
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("setup rebuffers", re.compile(r"^rebuffer\d+$")),
    ("remapped gates", re.compile(r"^remap\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("slew and length buffers", re.compile(r"^(load_slew|max_length)\d+$")),
    ("slew buffers after routing", re.compile(r"^eco_slew")),
    ("clock delay chains", re.compile(r"_delay\d+_buf$")),
    ("clock tree", re.compile(r"^(clkbuf_|clock_gate_cluster\d+_buf$|core_clk_)")),
    ("spare cells", re.compile(r"^spare_")),
)
ORDER = ["synthesized"] + [name for name, _ in ADDED] + ["tie cells", "other"]
UNCOUNTED = ("taps and end caps", "fillers and decaps", "macros and blocks")


def fail(message):
    print(f"cells: {message}")
    print("cells: FAIL")
    sys.exit(1)


def read_netlist(path):
    text = path.read_text()
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        fail(f"{path} must hold one flat module")
    instances = {}
    for statement in text.split(";"):
        found = INSTANCE.match(statement)
        if found and found.group(1) not in KEYWORDS:
            instances[found.group(2).lstrip("\\")] = found.group(1)
    return instances


def read_def(path):
    text = path.read_text()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no COMPONENTS section")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        fail(f"{path} lists {len(components)} components against {section.group(1)} declared")
    return {name.replace("\\", ""): master for name, master in components}


def classify(name, master, synthesized):
    if not STANDARD.search(master):
        return "macros and blocks"
    if master.startswith("TAPCELL"):
        return "taps and end caps"
    if master.startswith(("FILLER", "DECAP")):
        return "fillers and decaps"
    if name in synthesized:
        return "synthesized"
    for label, pattern in ADDED:
        if pattern.search(name):
            return label
    if master.startswith("TIE"):
        return "tie cells"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Count a placed design's cells by where they came from")
    parser.add_argument("netlist", type=Path, help="synthesized netlist")
    parser.add_argument("layout", type=Path, help="placed or routed DEF")
    args = parser.parse_args()

    # Read both views
    synthesized = read_netlist(args.netlist)
    placed = read_def(args.layout)
    cells = {name for name, master in synthesized.items() if STANDARD.search(master)}
    print(f"cells: {args.netlist.name} has {len(cells)} cells, {len(synthesized) - len(cells)} macros or blocks")
    print(f"cells: {args.layout.name} has {len(placed)} components")

    # Count each class
    classes = Counter(classify(name, master, cells) for name, master in placed.items())
    removed = len(cells) - classes["synthesized"]
    for label in ORDER:
        if classes[label]:
            print(f"cells: {classes[label]:7d}  {label}")
    counted = sum(classes[label] for label in ORDER)
    print(f"cells: {counted:7d}  in the layout, from {len(cells)} synthesized with {removed} removed "
          f"and {counted - classes['synthesized']} added")
    for label in UNCOUNTED:
        if classes[label]:
            print(f"cells: {classes[label]:7d}  {label}, outside that count")

    if classes["other"]:
        others = sorted(name for name, master in placed.items() if classify(name, master, cells) == "other")
        print(f"cells: unclassified, first of them: {' '.join(others[:5])}")


if __name__ == "__main__":
    main()
