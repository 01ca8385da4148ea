#!/usr/bin/env python3
# Scan shift simulation of every chain

import gzip
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCAN_DATA_PIN = "SI"
SCAN_ENABLE_PIN = "SE"
SHIFT_PERIOD_NS = 10
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def fail(message):
    print(f"scan: {message}")
    print("scan: FAIL")
    sys.exit(1)


# Read Liberty cells with their pins, functions and state groups

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.state = None
        self.gating = None


def read_liberty(paths, wanted):
    cells = {}
    group_open = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            stack = []
            cell = None
            for line in lib:
                rest = line
                found = group_open.match(line)
                if found:
                    kind, argument = found.group(1), found.group(2).strip().strip('"')
                    stack.append(kind)
                    rest = line[found.end():]
                    if kind == "cell" and len(stack) == 2:
                        cell = Cell(argument) if argument in wanted and argument not in cells else None
                    elif cell and len(stack) == 3 and kind == "pin":
                        cell.pins[argument] = {}
                        group = cell.pins[argument]
                    elif cell and len(stack) == 3 and kind in ("ff", "latch"):
                        cell.state = {"kind": kind, "vars": [name.strip() for name in argument.split(",")]}
                        group = cell.state
                elif cell and len(stack) in (2, 3):
                    found = attribute.match(line)
                    if found:
                        key, value = found.group(1), found.group(2).strip()
                        if len(stack) == 2 and key == "clock_gating_integrated_cell":
                            cell.gating = value
                        elif len(stack) == 3 and stack[-1] in ("pin", "ff", "latch"):
                            group[key] = value
                for character in rest:
                    if character == "{":
                        stack.append("")
                    elif character == "}" and stack:
                        if stack.pop() == "cell" and cell:
                            cells[cell.name] = cell
                            cell = None
    return cells


# Parse Liberty expressions, where ! and ' invert, ^ is exclusive or, * & and a space are and, and + | are or

def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'^*&+|()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"cannot parse '{text}'")
    return tree


def to_verilog(node):
    kind = node[0]
    if kind == "var":
        return node[1]
    if kind == "const":
        return f"1'b{node[1]}"
    if kind == "not":
        return f"~{to_verilog(node[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({to_verilog(node[1])} {operator} {to_verilog(node[2])})"


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def clock_event(expression):
    tree = parse_expression(expression)
    if tree[0] == "var":
        return f"posedge {tree[1]}"
    if tree[0] == "not" and tree[1][0] == "var":
        return f"negedge {tree[1][1]}"
    raise ValueError(f"unsupported clock '{expression}'")


def cell_model(cell):
    inputs = [pin for pin, attributes in cell.pins.items() if attributes.get("direction") == "input"]
    outputs = [pin for pin, attributes in cell.pins.items() if attributes.get("direction") == "output"]
    lines = [f"module {cell.name} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {pin};" for pin in inputs] + [f"  output {pin};" for pin in outputs]

    if cell.state:
        state = cell.state
        variables = state["vars"]
        lines.append(f"  reg {', '.join(variables)};")
        clear = state.get("clear")
        preset = state.get("preset")
        if state["kind"] == "ff":
            events = [clock_event(state["clocked_on"])]
            value = to_verilog(parse_expression(state["next_state"]))
        else:
            events = ["*"]
            value = to_verilog(parse_expression(state["data_in"]))
        if clear:
            lines.append(f"  wire clear_condition = {to_verilog(parse_expression(clear))};")
        if preset:
            lines.append(f"  wire preset_condition = {to_verilog(parse_expression(preset))};")
        if state["kind"] == "ff":
            events += ["posedge clear_condition"] * bool(clear) + ["posedge preset_condition"] * bool(preset)
            lines.append(f"  always @({' or '.join(events)}) begin")
        else:
            lines.append("  always @* begin")
        branches = []
        if clear:
            branches.append(("clear_condition", "1'b0"))
        if preset:
            branches.append(("preset_condition", "1'b1"))
        if state["kind"] == "ff":
            branches.append(("1'b1", value))
        else:
            branches.append((to_verilog(parse_expression(state["enable"])), value))
        keyword = "if"
        for condition, next_value in branches:
            lines.append(f"    {keyword} ({condition}) begin {variables[0]} <= {next_value}; "
                         f"{variables[1]} <= ~({next_value}); end")
            keyword = "else if"
        lines.append("  end")
    elif cell.gating:
        # Integrated clock gates carry a state table, so model the latch by the gating style
        if not cell.gating.startswith("latch_posedge"):
            raise ValueError(f"unsupported clock gate style {cell.gating} in {cell.name}")
        clock = next(pin for pin, attributes in cell.pins.items() if attributes.get("clock_gate_clock_pin") == "true")
        enables = [pin for pin, attributes in cell.pins.items()
                   if attributes.get("clock_gate_enable_pin") == "true" or attributes.get("clock_gate_test_pin") == "true"]
        internal = [pin for pin, attributes in cell.pins.items() if attributes.get("direction") == "internal"]
        latch = internal[0] if internal else "IQ"
        lines.append(f"  reg {latch};")
        lines.append(f"  always @* if (!{clock}) {latch} <= {' | '.join(enables)};")

    for pin in outputs:
        function = cell.pins[pin].get("function") or cell.pins[pin].get("state_function")
        if function:
            lines.append(f"  assign {pin} = {to_verilog(parse_expression(function))};")
    lines.append("endmodule")
    return "\n".join(lines)


# Find the inversion from a scan input or buffer input to the output, or None where the cell does not pass it

INVERSIONS = {}


def scan_inversion(cell):
    if ("scan", cell.name) not in INVERSIONS:
        INVERSIONS[("scan", cell.name)] = scan_polarity(cell)
    return INVERSIONS[("scan", cell.name)]


def buffer_inversion(cell):
    if ("buffer", cell.name) not in INVERSIONS:
        INVERSIONS[("buffer", cell.name)] = buffer_polarity(cell)
    return INVERSIONS[("buffer", cell.name)]


def scan_polarity(cell):
    outputs = [pin for pin, attributes in cell.pins.items() if attributes.get("direction") == "output"]
    inputs = [pin for pin, attributes in cell.pins.items() if attributes.get("direction") == "input"]
    if not cell.state or cell.state["kind"] != "ff" or SCAN_DATA_PIN not in inputs or len(outputs) != 1:
        return None
    function = parse_expression(cell.pins[outputs[0]]["function"])
    next_state = parse_expression(cell.state["next_state"])
    results = []
    for bit in (0, 1):
        values = {pin: 0 for pin in inputs}
        values[SCAN_ENABLE_PIN] = 1
        values[SCAN_DATA_PIN] = bit
        state = evaluate(next_state, values)
        values[cell.state["vars"][0]] = state
        values[cell.state["vars"][1]] = 1 - state
        results.append(evaluate(function, values))
    if results == [0, 1]:
        return 0
    if results == [1, 0]:
        return 1
    return None


def buffer_polarity(cell):
    outputs = [pin for pin, attributes in cell.pins.items() if attributes.get("direction") == "output"]
    inputs = [pin for pin, attributes in cell.pins.items() if attributes.get("direction") == "input"]
    if cell.state or cell.gating or len(inputs) != 1 or len(outputs) != 1 or "function" not in cell.pins[outputs[0]]:
        return None
    function = parse_expression(cell.pins[outputs[0]]["function"])
    results = [evaluate(function, {inputs[0]: bit}) for bit in (0, 1)]
    return {(0, 1): 0, (1, 0): 1}.get(tuple(results))


# Read a flat gate-level netlist as the placer writes it

class Netlist:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        header = re.search(rf"\bmodule\s+({NAME})", text)
        if not header:
            raise ValueError("no module")
        self.top = header.group(1)
        self.ports = {}
        self.instances = {}
        self.aliases = []
        body = text[header.end():]
        for statement in body.split(";"):
            statement = statement.strip()
            found = re.match(r"^(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            if found:
                width = abs(int(found.group(3)) - int(found.group(4))) + 1 if found.group(2) else 0
                for name in found.group(5).split(","):
                    self.ports[name.strip()] = (found.group(1), width)
                continue
            found = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if found:
                self.aliases.append((found.group(1), found.group(2)))
                continue
            found = re.match(rf"^({NAME})\s+({NAME})\s*\((.*)\)$", statement, re.S)
            if found and found.group(1) not in ("module", "wire", "reg", "endmodule"):
                pins = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()])*?)\s*\)", found.group(3)):
                    pins[pin] = expression.strip()
                self.instances[found.group(2)] = (found.group(1), pins)


def trace_chain(netlist, cells, start, end, limit):
    loads = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if not cell:
            continue
        for pin, net in pins.items():
            direction = cell.pins.get(pin, {}).get("direction")
            if direction == "input":
                loads.setdefault(net, []).append((name, pin))
    for target, source in netlist.aliases:
        loads.setdefault(source, []).append((None, target))

    flops = 0
    inversion = 0
    net = start
    seen = set()
    while True:
        if net == end:
            return flops, inversion, None
        # Search through buffers and inverters for the next scan input or the scan output port
        frontier = [(net, 0)]
        found = []
        visited = {net}
        while frontier and not found:
            following = []
            for current, parity in frontier:
                if current == end:
                    found.append((None, current, parity))
                    continue
                for name, pin in loads.get(current, []):
                    if name is None:
                        following.append((pin, parity))
                        continue
                    master, pins = netlist.instances[name]
                    cell = cells[master]
                    if pin == SCAN_DATA_PIN and scan_inversion(cell) is not None:
                        found.append((name, None, parity))
                        continue
                    passes = buffer_inversion(cell)
                    if passes is not None:
                        output = next(p for p, a in cell.pins.items() if a.get("direction") == "output")
                        if pins.get(output) and pins[output] not in visited:
                            visited.add(pins[output])
                            following.append((pins[output], parity ^ passes))
            frontier = following
        if not found:
            return flops, inversion, f"nothing after {net}"
        if len(found) > 1:
            return flops, inversion, f"{net} reaches {len(found)} scan inputs"
        name, port_net, parity = found[0]
        inversion ^= parity
        if name is None:
            return flops, inversion, None
        if name in seen or flops > limit:
            return flops, inversion, f"loop or overlong chain at {name}"
        seen.add(name)
        flops += 1
        master, pins = netlist.instances[name]
        cell = cells[master]
        inversion ^= scan_inversion(cell)
        output = next(p for p, a in cell.pins.items() if a.get("direction") == "output")
        net = pins.get(output)
        if not net:
            return flops, inversion, f"{name} output is open"


def read_chain_report(path):
    chains = []
    if not path.exists() or path.stat().st_size == 0:
        fail(f"missing or empty chain report {path}")
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        found = re.match(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$", line)
        if not found:
            fail(f"cannot read '{line}' in {path}")
        chains.append((int(found.group(1)), found.group(2), int(found.group(3))))
    if not chains:
        fail(f"no chains in {path}")
    return chains


def write_netlist(layout, work):
    pnr = os.environ.get("PNR_RUN", "")
    if not pnr:
        fail("PNR_RUN is not set")
    script = work / "write_netlist.tcl"
    netlist = work / "netlist.v"
    blocks = work / "blocks.txt"
    script.write_text(
        f"read_db {layout}\n"
        f"write_verilog {netlist}\n"
        f"set out [open {blocks} w]\n"
        "foreach lib [[ord::get_db] getLibs] {\n"
        "    foreach master [$lib getMasters] {\n"
        "        if {![$master isBlock]} { continue }\n"
        "        foreach mterm [$master getMTerms] {\n"
        "            puts $out \"[$master getName] [$mterm getName] [$mterm getIoType] [$mterm getSigType]\"\n"
        "        }\n"
        "    }\n"
        "}\n"
        "close $out\n"
        "puts \"design [[ord::get_db_block] getName]\"\n")
    for stale in (netlist, blocks):
        stale.unlink(missing_ok=True)
    result = subprocess.run(shlex.split(pnr) + ["-log", str(work / "write_netlist.log"), str(script)],
                            cwd=work, capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists() or not blocks.exists():
        fail(f"could not write a netlist from {layout} (see {work / 'write_netlist.log'})")
    return netlist, blocks


def block_stubs(blocks_file, models):
    masters = {}
    for line in blocks_file.read_text().splitlines():
        master, pin, direction, kind = line.split()
        if kind in ("POWER", "GROUND"):
            continue
        masters.setdefault(master, []).append((pin, direction))
    stubs = []
    for master, pins in masters.items():
        if master in models:
            continue
        buses = {}
        for pin, direction in pins:
            found = re.match(r"^(\w+)\[(\d+)\]$", pin)
            name, index = (found.group(1), int(found.group(2))) if found else (pin, None)
            width, _ = buses.get(name, (0, direction))
            buses[name] = (max(width, (index + 1) if index is not None else 0), direction)
        lines = [f"module {master} ({', '.join(buses)});"]
        for name, (width, direction) in buses.items():
            keyword = "output" if direction == "OUTPUT" else "input"
            lines.append(f"  {keyword} {f'[{width - 1}:0] ' if width else ''}{name};")
            if keyword == "output":
                lines.append(f"  assign {name} = '0;")
        lines.append("endmodule")
        stubs.append("\n".join(lines))
        print(f"scan: {master} is a black box with its outputs tied low")
    return stubs


def write_bench(path, netlist, chains, clocks):
    width = netlist.ports["scan_in"][1]
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    for name, (direction, bits) in netlist.ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {f'[{bits - 1}:0] ' if bits else ''}{name};")
    lines.append(f"  {netlist.top} dut ({', '.join(f'.{name}({name})' for name in netlist.ports)});")
    lines.append("")
    lines.append("  integer edges = 0;")
    lines.append(f"  integer length [0:{width - 1}];")
    lines.append(f"  integer inverted [0:{width - 1}];")
    lines.append(f"  integer errors [0:{width - 1}];")
    lines.append(f"  integer compared [0:{width - 1}];")
    lines.append(f"  integer marker [0:{width - 1}];")
    lines.append("")

    # Flush the start state with zeros, then send one marker bit, more zeros and 0011 repeated
    lines.append("  function automatic integer stimulus(input integer time_index, input integer chain_length);")
    lines.append("    if (time_index == chain_length + 4) return 1;")
    lines.append("    if (time_index >= 2 * chain_length + 12) return ((time_index - 2 * chain_length - 12) % 4) >= 2;")
    lines.append("    return 0;")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  initial begin")
    for name, (direction, bits) in netlist.ports.items():
        if direction == "input" and name not in clocks:
            lines.append(f"    {name} = '0;")
    for name in clocks:
        lines.append(f"    {name} = 1'b0;")
    lines.append("    scan_en = 1'b1;")
    for name in netlist.ports:
        if re.search(r"(^|_)rst_n$", name):
            lines.append(f"    {name} = 1'b1;")
    lines.append(f"    for (int i = 0; i < {width}; i++) begin length[i] = 0; errors[i] = 0; compared[i] = 0; marker[i] = -1; inverted[i] = 0; end")
    for index, _, chain_length, inversion in chains:
        lines.append(f"    length[{index}] = {chain_length}; inverted[{index}] = {inversion};")
    for index, _, chain_length, _ in chains:
        lines.append(f"    scan_in[{index}] = stimulus(0, {chain_length});")
    lines.append("  end")
    lines.append("")
    for name in clocks:
        lines.append(f"  always #{SHIFT_PERIOD_NS / 2} {name} = ~{name};")
    first = clocks[0]
    lines.append(f"  always @(posedge {first}) edges <= edges + 1;")
    lines.append("")

    # Compare each output with its input delayed by the chain length, then drive the next bit
    last = max(3 * chain_length + 40 for _, _, chain_length, _ in chains)
    lines.append(f"  always @(negedge {first}) begin")
    for index, _, chain_length, _ in chains:
        lines.append(f"    if (edges >= {chain_length}) begin")
        lines.append(f"      compared[{index}] = compared[{index}] + 1;")
        lines.append(f"      if (scan_out[{index}] !== (stimulus(edges - {chain_length}, {chain_length}) ^ {chains_inversion(chains, index)})) begin")
        lines.append(f"        errors[{index}] = errors[{index}] + 1;")
        lines.append(f"        if (errors[{index}] <= 3) $display(\"scan: chain {index} out %b, expected %0d, after %0d clocks\", scan_out[{index}], stimulus(edges - {chain_length}, {chain_length}) ^ {chains_inversion(chains, index)}, edges);")
        lines.append("      end")
        lines.append("    end")
        lines.append(f"    if (marker[{index}] < 0 && edges < {3 * chain_length + 12} && scan_out[{index}] === (1 ^ {chains_inversion(chains, index)}))")
        lines.append(f"      marker[{index}] = edges - {chain_length + 4};")
        lines.append(f"    scan_in[{index}] = stimulus(edges, {chain_length});")
    lines.append(f"    if (edges % 500 == 0 && edges > 0) $display(\"scan: %0d shift clocks\", edges);")
    lines.append(f"    if (edges == {last}) begin")
    lines.append("      automatic integer total = 0;")
    for index, _, chain_length, _ in chains:
        lines.append(f"      $display(\"scan: chain {index}: %0d clocks compared, %0d mismatches, marker bit after %0d clocks\", compared[{index}], errors[{index}], marker[{index}]);")
        lines.append(f"      total = total + errors[{index}] + (compared[{index}] == 0);")
    lines.append("      if (total == 0) $display(\"SCAN CHECK PASS\");")
    lines.append("      else $display(\"SCAN CHECK FAIL\");")
    lines.append("      $finish;")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def chains_inversion(chains, index):
    return next(inversion for number, _, _, inversion in chains if number == index)


def run_level(layout, report, work, libraries, sim):
    work.mkdir(parents=True, exist_ok=True)
    chains = read_chain_report(report)
    print(f"scan: {layout} with {len(chains)} chains from {report}")
    if not layout.exists():
        fail(f"missing layout {layout}")
    netlist_file, blocks_file = write_netlist(layout, work)
    netlist = Netlist(netlist_file.read_text())
    print(f"scan: netlist of {netlist.top}, {len(netlist.instances)} instances")
    for port in ("scan_en", "scan_in", "scan_out"):
        if port not in netlist.ports:
            fail(f"{netlist.top} has no {port} port")

    # Take macro models from the design's sign-off configuration, and black boxes for the rest
    models = {}
    config = ROOT / "signoff" / f"{netlist.top}.toml"
    if config.exists():
        for macro in tomllib.loads(config.read_text()).get("macro", []):
            if macro.get("model"):
                models[macro["name"]] = [ROOT / model for model in macro["model"]]
    stubs = block_stubs(blocks_file, models)

    masters = {master for master, _ in netlist.instances.values()}
    cells = read_liberty(libraries, masters)
    blocks = {line.split()[0] for line in blocks_file.read_text().splitlines()}
    unknown = sorted(masters - set(cells) - blocks)
    empty = {master for master in unknown if all(not pins for m, pins in netlist.instances.values() if m == master)}
    if set(unknown) - empty:
        fail(f"no Liberty view for {sorted(set(unknown) - empty)[:5]}")
    model_text = [cell_model(cells[name]) for name in sorted(cells)]
    model_text += [f"module {name} ();\nendmodule" for name in sorted(empty)]
    (work / "cells.v").write_text("`timescale 1ns/1ps\n\n" + "\n\n".join(model_text + stubs) + "\n")
    print(f"scan: {len(cells)} cell models written from Liberty")

    # Trace each chain for its length and inversion
    traced = []
    failures = 0
    for index, domain, chain_length in chains:
        flops, inversion, problem = trace_chain(netlist, cells, f"scan_in[{index}]", f"scan_out[{index}]", 4 * chain_length + 100)
        if problem:
            print(f"scan: FAIL chain {index} cannot be traced: {problem}")
            failures += 1
            continue
        note = "" if flops == chain_length else f", but the netlist has {flops}"
        if flops != chain_length:
            failures += 1
        print(f"scan: chain {index} on {domain}: {chain_length} flops in the report{note}, "
              f"{'inverting' if inversion else 'not inverting'}")
        traced.append((index, domain, chain_length, inversion))
    if not traced:
        fail("no chain could be traced")

    clocks = sorted({domain for _, domain, _, _ in traced if domain in netlist.ports})
    if not clocks:
        fail("no chain clock is a port of the netlist")
    bench = work / "scan_tb.sv"
    write_bench(bench, netlist, traced, clocks)
    sources = [work / "cells.v"] + [model for paths in models.values() for model in paths] + [netlist_file, bench]
    (work / "files.f").write_text("\n".join(str(source) for source in sources) + "\n")

    print(f"scan: simulating {netlist.top}, scan_en high, {', '.join(clocks)} at {SHIFT_PERIOD_NS} ns")
    command = shlex.split(sim) + ["--timescale", "1ns/1ps", "-nospecify", "-f", str(work / "files.f"),
                                  "--top", "scan_tb", "--seed", "1"]
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"the simulator did not run: {error}")
    (work / "sim.log").write_text(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        if line.startswith("scan:") and "shift clocks" not in line:
            print(line)
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-15:]))
        fail(f"the simulator exited with {result.returncode} (log {work / 'sim.log'})")
    if "SCAN CHECK PASS" not in result.stdout:
        if "SCAN CHECK FAIL" not in result.stdout:
            fail(f"the bench did not finish (log {work / 'sim.log'})")
        failures += 1
    verdict = "FAIL" if failures else "pass"
    print(f"scan: {verdict} {netlist.top}")
    return failures == 0


def main():
    arguments = sys.argv[1:]
    if not arguments or len(arguments) % 2:
        fail("usage: scan_shift.py LAYOUT.odb CHAIN_REPORT [LAYOUT.odb CHAIN_REPORT ...]")
    sim = os.environ.get("SIM_RUN", "")
    if not sim:
        fail("SIM_RUN is not set")
    libraries = [path for path in os.environ.get("PNR_LIBS_SS", "").split() if "asap7sc7p5t" in path]
    if not libraries or not all(Path(path).exists() for path in libraries):
        fail("PNR_LIBS_SS does not name the cell libraries")
    work = Path(os.environ.get("CHECK_WORK", ROOT / "build" / "checks")) / "scan"
    passed = 0
    pairs = list(zip(arguments[0::2], arguments[1::2]))
    for layout, report in pairs:
        level = Path(layout).resolve().parent.name
        if run_level(Path(layout).resolve(), Path(report), work / level, libraries, sim):
            passed += 1
    if passed != len(pairs):
        fail(f"{len(pairs) - passed} of {len(pairs)} levels failed")
    print(f"scan: PASS ({len(pairs)} levels)")


if __name__ == "__main__":
    main()
