#!/usr/bin/env python3
# SLVT share of a netlist or placed design

import gzip
import os
import re
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLAVOURS = (("SL", "_ASAP7_75t_SL"), ("L", "_ASAP7_75t_L"), ("R", "_ASAP7_75t_R"))
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "parameter", "localparam", "tri", "logic"}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({NAME})\s+(?:#\s*\(.*?\)\s*)?({NAME})\s*\(", re.M)


def fail(message):
    print(f"slvt: {message}")
    print("slvt: FAIL")
    sys.exit(1)


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


# Read each module's instances as (master, count) pairs
def read_verilog(text):
    modules = {}
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for match in re.finditer(rf"\bmodule\s+({NAME})(.*?)\bendmodule\b", text, re.S):
        name, body = match.groups()
        body = body.split(";", 1)[1] if ";" in body else ""
        masters = Counter()
        for statement in body.split(";"):
            found = INSTANCE.match(statement)
            if found and found.group(1) not in KEYWORDS:
                masters[found.group(1)] += 1
        modules[name] = masters
    return modules


def read_def(text):
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not design or not section:
        return {}
    masters = Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))
    return {design.group(1): masters}


def flavour(master):
    if PHYSICAL.match(master):
        return None
    for name, suffix in FLAVOURS:
        if master.endswith(suffix):
            return name
    return "other"


# Count leaf cells of a module, expanding the modules that the inputs define
def expand(module, modules, cache, depth=0):
    if module in cache:
        return cache[module]
    if depth > 32:
        fail(f"hierarchy too deep at {module}")
    total = Counter()
    for master, count in modules[module].items():
        if master in modules:
            for kind, number in expand(master, modules, cache, depth + 1).items():
                total[kind] += number * count
        else:
            kind = flavour(master)
            if kind:
                total[kind] += count
    cache[module] = total
    return total


def share(counts):
    cells = counts["L"] + counts["R"] + counts["SL"]
    return (counts["SL"] / cells if cells else 0.0), cells


def describe(counts):
    fraction, cells = share(counts)
    return (f"{cells} cells: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} "
            f"({100 * fraction:.1f}%), {counts['other']} macros or blocks")


# The strictest limit of the product's level settings, which add to the released levels'
def slvt_limit():
    product = os.environ.get("PRODUCT", "")
    names = [f"settings_{level}.tcl" for level in ("slice", "top")]
    if product:
        names += [f"settings_{level}_{product}.tcl" for level in ("slice", "top")]
    limits = []
    for name in names:
        settings = ROOT / "flow" / name
        if not settings.is_file():
            fail(f"no settings file flow/{name}")
        found = re.search(r"^\s*set\s+slvt_limit\s+([0-9.]+)", settings.read_text(), re.M)
        if found:
            limits.append(float(found.group(1)))
    if not limits:
        fail(f"no slvt_limit in flow/{', flow/'.join(names)}")
    return min(limits)


def main():
    inputs = [Path(name) for name in sys.argv[1:]]
    if not inputs:
        fail("usage: slvt_share.py NETLIST.v|LAYOUT.def ...")
    limit = slvt_limit()

    modules = {}
    file_tops = []
    for path in inputs:
        if not path.exists() or path.stat().st_size == 0:
            fail(f"missing or empty input {path}")
        text = open_text(path)
        read = read_def(text) if ".def" in path.suffixes else read_verilog(text)
        if not read:
            fail(f"no module or component found in {path}")
        print(f"slvt: read {path} ({len(read)} modules)")
        instantiated = {master for masters in read.values() for master in masters}
        tops = [name for name in read if name not in instantiated]
        file_tops.append(tops[0] if len(tops) == 1 else list(read)[-1])
        modules.update(read)

    instantiated = {master for masters in modules.values() for master in masters}
    design_tops = [name for name in modules if name not in instantiated]
    if len(design_tops) != 1:
        fail(f"expected one top module, found {design_tops}")
    design_top = design_tops[0]

    cache = {}
    for name in modules:
        own = Counter()
        for master, count in modules[name].items():
            kind = None if master in modules else flavour(master)
            if kind:
                own[kind] += count
        print(f"slvt: module {name}, own {describe(own)}")

    failures = 0
    for name in dict.fromkeys(file_tops + [design_top]):
        counts = expand(name, modules, cache)
        fraction, cells = share(counts)
        scope = "design" if name == design_top else "level"
        if cells == 0:
            print(f"slvt: {scope} {name} has no standard cells")
            failures += 1
            continue
        verdict = "pass" if fraction <= limit else "FAIL"
        if fraction > limit:
            failures += 1
        print(f"slvt: {verdict} {scope} {name}, {describe(counts)}, at most {100 * limit:.0f}% SLVT")

    if failures:
        print(f"slvt: FAIL ({failures} above the limit or empty)")
        sys.exit(1)
    print("slvt: PASS")


if __name__ == "__main__":
    main()
