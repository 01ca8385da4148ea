#!/usr/bin/env python3
# Spare-cell patch of the L4S marking ECO

import argparse
import gzip
import re
import sys

import numpy as np

SPARE_LIB = "_ASAP7_75t_R"
CHANGED = ["verdict[0]", "verdict[1]", "e4_count_add", "e4_drop_add"] + [f"e4_length_add[{i}]" for i in range(14)]


def log(text):
    print(f"eco_patch: {text}", flush=True)


# Liberty

def group_end(text, start):
    depth = 1
    index = start
    while depth:
        closing = text.find("}", index)
        opening = text.find("{", index, closing)
        if opening >= 0:
            depth += 1
            index = opening + 1
        else:
            depth -= 1
            index = closing + 1
    return index


def liberty_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            if match.group(1) in cells:
                continue
            body = text[match.end():group_end(text, match.end())]
            cell = {"inputs": [], "outputs": {}, "sequential": bool(re.search(r"\n\s*(ff|latch|statetable)\s*\(", body))}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():group_end(body, pin.end())]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                if direction and direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction and direction.group(1) == "output":
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells[match.group(1)] = cell
    return cells


# Turn a Liberty function into a Python expression over words of vectors
def compile_function(text, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*&+|^']|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = expression()
            take()
        elif token == "!":
            value = f"(~{primary()})"
        elif token in ("0", "1"):
            value = "ZERO" if token == "0" else "ONE"
        elif token in pins:
            value = f"v[{pins.index(token)}]"
        else:
            raise ValueError(f"unknown token {token} in {text}")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor()})"
        return value

    return expression()


# Netlist

def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    ports = {}
    instances = []
    for statement in re.split(r";\s*\n", body):
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)", statement)
        if declaration:
            kind, _, high, low, name = declaration.groups()
            name = name.lstrip("\\")
            if kind != "wire":
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;?$", statement, re.S)
        if not match:
            raise ValueError(f"cannot read: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", connections):
            if net:
                pins[pin] = net.strip().lstrip("\\")
        instances.append((master, name.lstrip("\\"), pins))
    return ports, instances


def register_name(instance):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


# Simulation

def combinational(cell):
    return not cell["sequential"] and all(cell["outputs"].values())


class Netlist:
    def __init__(self, ports, instances, cells, words, rng):
        self.words = words
        self.cells = cells
        self.ports = ports
        self.rng = rng
        self.instances = {name: (master, pins) for master, name, pins in instances}
        self.driver = {}
        self.loads = {}
        for master, name, pins in instances:
            if master not in cells:
                raise SystemExit(f"eco_patch: no Liberty cell {master}")
            for pin, net in pins.items():
                if pin in cells[master]["outputs"]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

        # Inputs, register states and macro outputs are free. A register's QN is the complement of its state.
        self.value = {port: self.random() for port, kind in ports.items() if kind == "input"}
        self.state = {}
        self.flops = []
        for master, name, pins in instances:
            cell = cells[master]
            if combinational(cell):
                continue
            for pin, function in cell["outputs"].items():
                if pin not in pins:
                    continue
                if cell["sequential"] and function == "IQN":
                    self.state[register_name(name)] = self.random()
                    self.flops.append((register_name(name), pins[pin]))
                self.value[pins[pin]] = self.random()

        self.order = self.levelize(instances)
        self.code = {}
        for master in {master for master, _, _ in instances}:
            if combinational(cells[master]):
                inputs = cells[master]["inputs"]
                self.code[master] = {pin: eval(f"lambda v, ZERO, ONE: {compile_function(function, inputs)}")
                                     for pin, function in cells[master]["outputs"].items()}

    def random(self):
        return np.frombuffer(self.rng.bytes(8 * self.words), dtype=np.uint64).copy()

    def levelize(self, instances):
        pending = {}
        users = {}
        ready = []
        for master, name, pins in instances:
            if not combinational(self.cells[master]):
                continue
            waiting = {pins[pin] for pin in self.cells[master]["inputs"]
                       if pin in pins and pins[pin] in self.driver and pins[pin] not in self.value}
            pending[name] = len(waiting)
            for net in waiting:
                users.setdefault(net, []).append(name)
            if not waiting:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = self.instances[name]
            for pin in self.cells[master]["outputs"]:
                for user in users.get(pins.get(pin), []):
                    pending[user] -= 1
                    if pending[user] == 0:
                        ready.append(user)
        if len(order) != len(pending):
            raise SystemExit("eco_patch: combinational loop in the netlist")
        return order

    def simulate(self, state):
        zero = np.zeros(self.words, dtype=np.uint64)
        one = ~zero
        self.state.update(state)
        for register, net in self.flops:
            self.value[net] = ~self.state[register]
        for name in self.order:
            master, pins = self.instances[name]
            values = [self.value.get(pins[pin], zero) if pin in pins else zero for pin in self.cells[master]["inputs"]]
            for pin, function in self.code[master].items():
                if pin in pins:
                    self.value[pins[pin]] = function(values, zero, one)


# Reference model of the enqueue verdict

def pack(bits):
    return np.packbits(bits, bitorder="little").view(np.uint64)


def unpack(words):
    return np.unpackbits(words.view(np.uint8), bitorder="little").astype(bool)


def bus(netlist, name, width):
    value = np.zeros(netlist.words * 64, dtype=np.int64)
    for bit in range(width):
        value |= unpack(netlist.state[f"u_enq.{name}[{bit}]"]).astype(np.int64) << bit
    return value


def set_bus(state, name, width, value):
    for bit in range(width):
        state[f"u_enq.{name}[{bit}]"] = pack(((value >> bit) & 1).astype(bool))


# Put p + T, the mark limit and the draw near the edges where the verdict turns
def bias_state(netlist, rng):
    count = netlist.words * 64
    state = {}
    probability = rng.integers(0, 1 << 16, count)
    term = rng.integers(0, 1 << 16, count)
    near = rng.random(count) < 0.5
    term = np.where(near, (0xFFFF - probability + rng.integers(-3, 4, count)) & 0xFFFF, term)
    full = rng.random(count) < 0.05
    probability = np.where(full, 0xFFFF, probability)
    term = np.where(full, rng.integers(0, 3, count), term)
    total = probability + term
    effective = np.minimum(total, 0xFFFF)
    limit = rng.integers(0, 1 << 16, count)
    limit = np.where(rng.random(count) < 0.4, np.clip(effective + rng.integers(-2, 3, count), 0, 0xFFFF), limit)
    limit = np.where(rng.random(count) < 0.1, 0xFFFF, limit)
    draw = rng.integers(0, 1 << 16, count)
    draw = np.where(rng.random(count) < 0.3, np.clip(effective + rng.integers(-2, 2, count), 0, 0xFFFF), draw)
    draw = np.where(rng.random(count) < 0.05, 0xFFFF, draw)
    set_bus(state, "probability", 16, probability)
    set_bus(state, "e3_term", 16, term)
    set_bus(state, "e3_mark_limit", 16, limit)
    set_bus(state, "e3_draw", 16, draw)
    return state


def reference(netlist, l4s):
    probability = bus(netlist, "probability", 16)
    term = bus(netlist, "e3_term", 16)
    draw = bus(netlist, "e3_draw", 16)
    limit = bus(netlist, "e3_mark_limit", 16)
    ecn = bus(netlist, "e3_ecn", 2)
    length = bus(netlist, "e3_length", 14)
    in_range = unpack(netlist.state["u_enq.e3_in_range"])
    desc = unpack(netlist.state["u_enq.e3_desc"])
    total = probability + term
    effective = np.where(total > 0xFFFF, 0xFFFF, total)
    congested = draw < effective
    saturated = effective == 0xFFFF
    within = effective <= limit
    if l4s:
        markable = (ecn != 0) & np.where(ecn & 1 == 1, ~saturated, within)
    else:
        markable = (ecn != 0) & within
    mark = in_range & congested & markable
    drop = ~in_range | (congested & ~markable)
    admit = desc & ~drop
    signals = {
        "carry": total > 0xFFFF,
        "saturated": saturated,
        "congested": congested,
        "within_limit": within,
        "markable": markable,
        "mark": mark,
        "drop": drop,
        "admit": admit,
        "ecn[0]": ecn & 1 == 1,
        "in_range": in_range,
        "desc": desc,
        "desc_in_range": desc & in_range,
    }
    for bit in range(16):
        signals[f"effective[{bit}]"] = (effective >> bit) & 1 == 1
    for bit in range(14):
        signals[f"length[{bit}]"] = (length >> bit) & 1 == 1
    for bit in range(16):
        signals[f"mark_limit[{bit}]"] = (limit >> bit) & 1 == 1
    next_state = {"verdict[0]": mark & ~drop, "verdict[1]": drop, "e4_count_add": admit,
                  "e4_drop_add": desc & in_range & drop}
    for bit in range(14):
        next_state[f"e4_length_add[{bit}]"] = admit & ((length >> bit) & 1 == 1)
    return {name: pack(bits) for name, bits in signals.items()}, {name: pack(bits) for name, bits in next_state.items()}



# Candidate nets

def find_nets(netlist, signals):
    wanted = {}
    for name, value in signals.items():
        wanted.setdefault(value.tobytes(), []).append((name, True))
        wanted.setdefault((~value).tobytes(), []).append((name, False))
    found = {}
    for net, value in netlist.value.items():
        for name, positive in wanted.get(value.tobytes(), []):
            found.setdefault(name, set()).add((net, positive))
    return found


def is_buffer(netlist, instance):
    master = netlist.instances[instance][0]
    return re.match(r"(BUF|HB|INV)", master) is not None


# Pick the net of a signal nearest its source, driven by a register or gate rather than a buffer
def pick(netlist, found, name, positive):
    nets = sorted((net in netlist.driver and is_buffer(netlist, netlist.driver[net][0]), net)
                  for net, sign in found.get(name, ()) if sign == positive)
    return nets[0][1] if nets else None


# Collect the register, macro and port pins that the load pins reach through logic
def fanout_endpoints(netlist, loads):
    seen = set()
    stack = []
    endpoints = set()
    outputs = {port for port, kind in netlist.ports.items() if kind == "output"}

    def follow(instance, pin):
        master, pins = netlist.instances[instance]
        if not combinational(netlist.cells[master]):
            endpoints.add((instance, pin))
            return
        for output in netlist.cells[master]["outputs"]:
            if output in pins and pins[output] not in seen:
                seen.add(pins[output])
                stack.append(pins[output])

    for instance, pin in loads:
        follow(instance, pin)
    while stack:
        net = stack.pop()
        if net in outputs:
            endpoints.add(("port", net))
        for instance, pin in netlist.loads.get(net, []):
            follow(instance, pin)
    return endpoints


# Find the nets of a signal and the loads that must take the new function. Buffers and inverters among
# its own nets keep the old value, as do scan inputs, so that the chains shift as before.
def cut(netlist, found, name):
    nets = found.get(name, set())
    names = {net for net, _ in nets}
    groups = []
    moved = []
    for net, sign in sorted(nets):
        loads = []
        for instance, pin in sorted(netlist.loads.get(net, [])):
            outputs = netlist.instances[instance][1]
            if pin == "SI" or (is_buffer(netlist, instance) and outputs.get("Y") in names):
                continue
            loads.append((instance, pin))
        groups.append((net, sign, loads))
        moved.extend(loads)
    if not groups:
        raise SystemExit(f"eco_patch: no net equals {name} or its complement")
    changed = {instance for instance in netlist.instances if register_name(instance) in {f"u_enq.{n}" for n in CHANGED}}
    stray = sorted(str(point) for point in fanout_endpoints(netlist, moved) if point[0] not in changed or point[1] != "D")
    if stray:
        raise SystemExit(f"eco_patch: {name} reaches {', '.join(stray[:5])} beyond the changed registers")
    return groups


def sign_text(sign):
    return "+" if sign else "-"


# Patch

class Patch:
    def __init__(self):
        self.gates = []
        self.moves = []

    def gate(self, label, master, output, **inputs):
        self.gates.append((label, master + SPARE_LIB, dict(inputs, Y=output)))
        return output

    def write(self, path, notes):
        with open(path, "w") as handle:
            for note in notes:
                handle.write(f"# {note}\n")
            for label, master, pins in self.gates:
                handle.write(" ".join(["gate", label, master] + [f"{pin}={net}" for pin, net in pins.items()]) + "\n")
            for instance, pin, net in self.moves:
                handle.write(f"move {instance} {pin} {net}\n")

    @staticmethod
    def read(path):
        patch = Patch()
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if fields[0] == "gate":
                    patch.gates.append((fields[1], fields[2], dict(field.split("=", 1) for field in fields[3:])))
                elif fields[0] == "move":
                    patch.moves.append(tuple(fields[1:4]))
                else:
                    raise ValueError(f"unknown patch line: {line.strip()}")
        return patch


def positive_net(netlist, found, patch, name, label):
    net = pick(netlist, found, name, True)
    if net:
        return net
    net = pick(netlist, found, name, False)
    if net is None:
        raise SystemExit(f"eco_patch: no net equals {name} or its complement")
    return patch.gate(label, "INVx1", f"eco_{label}", A=net)


# Find ECN bit 0 in both polarities, the complement from the register itself
def ecn_nets(netlist, found, patch):
    low = pick(netlist, found, "ecn[0]", False)
    high = pick(netlist, found, "ecn[0]", True)
    if low is None:
        low = patch.gate("ecn_low", "INVx1", "eco_ecn_low", A=high)
    return low, high


# Show the comparator a mark limit of 0xFFFE for ECT(1) and CE, so that they are marked while p_eff is
# below 0xFFFF. The limit registers settle early, so the critical path through p_eff keeps its gates.
def derive_limit(netlist, found):
    patch = Patch()
    notes = []
    ecn_low, ecn_high = ecn_nets(netlist, found, patch)
    notes.append(f"ECN bit 0 complement: {ecn_low}")
    for bit in range(16):
        made = {}
        for net, sign, loads in cut(netlist, found, f"mark_limit[{bit}]"):
            if not loads:
                continue
            if sign not in made:
                complement = pick(netlist, found, f"mark_limit[{bit}]", False)
                if bit and sign:
                    made[sign] = patch.gate(f"limit_{bit}", "NAND2x1", f"eco_limit_{bit}", A=complement, B=ecn_low)
                elif bit:
                    made[sign] = patch.gate(f"limit_low_{bit}", "AND2x2", f"eco_limit_low_{bit}", A=complement, B=ecn_low)
                elif sign:
                    made[sign] = patch.gate("limit_0", "AND2x2", "eco_limit_0",
                                            A=pick(netlist, found, "mark_limit[0]", True), B=ecn_low)
                else:
                    if ecn_high is None:
                        ecn_high = patch.gate("ecn_high", "INVx1", "eco_ecn_high", A=ecn_low)
                    made[sign] = patch.gate("limit_low_0", "OR2x2", "eco_limit_low_0", A=complement, B=ecn_high)
            notes.append(f"mark limit bit {bit} on {net} ({sign_text(sign)}): {len(loads)} loads to {made[sign]}")
            patch.moves.extend((instance, pin, made[sign]) for instance, pin in loads)
    return patch, notes


# Choose between the old markable term and p_eff below 0xFFFF behind the comparator
def derive_markable(netlist, found):
    patch = Patch()
    notes = []
    roots = cut(netlist, found, "markable")
    notes.append("old markable term: " + ", ".join(f"{net} ({sign_text(sign)})" for net, sign, _ in roots))

    # Build saturated p_eff from the effective bits
    bits = []
    for bit in range(16):
        bits.append(positive_net(netlist, found, patch, f"effective[{bit}]", f"effective_{bit}"))
    notes.append("effective bits: " + " ".join(bits))
    quarters = [patch.gate(f"saturated_{index}", "AND4x1", f"eco_saturated_{index}",
                           A=bits[4 * index], B=bits[4 * index + 1], C=bits[4 * index + 2], D=bits[4 * index + 3])
                for index in range(4)]
    saturated = patch.gate("saturated", "AND4x1", "eco_saturated", A=quarters[0], B=quarters[1], C=quarters[2], D=quarters[3])

    # Take p_eff below 0xFFFF for ECT(1) and CE, else the old term
    ecn_low, _ = ecn_nets(netlist, found, patch)
    positive = [net for net, sign, _ in roots if sign]
    if not positive:
        raise SystemExit("eco_patch: the old markable term has no true-polarity net to build on")
    old = positive[0]
    l4s = patch.gate("l4s", "NOR2x1", "eco_l4s", A=ecn_low, B=saturated)
    new_low = patch.gate("markable_low", "AOI21x1", "eco_markable_low", A1=old, A2=ecn_low, B=l4s)

    # Turn the base's own inverter of the old term around, so that the loads gain one inverting stage
    # and no mux
    inverter = None
    for instance, pin in sorted(netlist.loads.get(old, [])):
        master, pins = netlist.instances[instance]
        if master.startswith("INV") and pins.get("Y") in {net for net, sign, _ in roots if not sign}:
            inverter = (instance, pins["Y"])
            break
    if inverter:
        instance, new = inverter
        notes.append(f"inverter {instance} turned around: it now makes the new term on {new}")
        patch.moves.append((instance, "A", new_low))
    else:
        new = patch.gate("markable", "INVx1", "eco_markable", A=new_low)
    for net, sign, loads in roots:
        patch.moves.extend((load, pin, new if sign else new_low) for load, pin in loads)
    return patch, notes


# Check by simulation

def patched_instances(instances, patch):
    moves = {}
    for instance, pin, net in patch.moves:
        moves[(instance, pin)] = net
    result = []
    for master, name, pins in instances:
        pins = {pin: moves.pop((name, pin), net) for pin, net in pins.items()}
        result.append((master, name, pins))
    if moves:
        raise SystemExit(f"eco_patch: patch moves pins that the netlist lacks: {sorted(moves)[:5]}")
    for label, master, pins in patch.gates:
        result.append((master, f"eco_{label}", dict(pins)))
    return result


def check(ports, instances, cells, patch, words, seed):
    rng = np.random.default_rng(seed)
    base = Netlist(ports, instances, cells, words, rng)
    state = dict(base.state)
    state.update(bias_state(base, rng))
    base.simulate(state)
    patched = Netlist(ports, patched_instances(instances, patch), cells, words, rng)
    for net in list(patched.value):
        if net in base.value:
            patched.value[net] = base.value[net]
    patched.simulate(state)
    _, old_state = reference(base, False)
    _, new_state = reference(base, True)
    changed = {f"u_enq.{name}": name for name in CHANGED}
    points = 0
    failures = []
    differing = 0
    outputs = [port for port, kind in ports.items() if kind == "output"]
    for name, (master, pins) in patched.instances.items():
        if combinational(cells[master]):
            continue
        for pin, net in pins.items():
            if pin in cells[master]["outputs"] or pin == "CLK":
                continue
            points += 1
            value = patched.value.get(net)
            register = register_name(name)
            if pin == "D" and register in changed:
                expected = new_state[changed[register]]
                if not (base.value[base.instances[name][1]["D"]] == old_state[changed[register]]).all():
                    failures.append(f"{name}/D of the base differs from the old RTL")
                differing += int(np.unpackbits((expected ^ old_state[changed[register]]).view(np.uint8)).sum())
            else:
                expected = base.value.get(base.instances[name][1].get(pin)) if name in base.instances else None
            if expected is None or value is None or not (value == expected).all():
                failures.append(f"{name}/{pin}")
    for port in outputs:
        points += 1
        if not (patched.value.get(port) == base.value.get(port)).all():
            failures.append(port)
    return points, differing, failures


def free_spares(instances):
    count = {}
    for master, name, pins in instances:
        if re.fullmatch(r"spare_enq\d+_\d+", name) and not any(net for pin, net in pins.items() if pin in ("Y", "QN", "H", "L")):
            count[master] = count.get(master, 0) + 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed netlist of the base")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", help="patch table to write")
    parser.add_argument("--check", help="check this patch table and derive none")
    parser.add_argument("--cut", choices=["limit", "markable"], default="limit",
                        help="change the comparator's mark limit, or the markable term after it")
    parser.add_argument("--words", type=int, default=64, help="64-bit words of vectors a round")
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    log(f"reading {args.netlist}")
    ports, instances = read_netlist(args.netlist)
    cells = liberty_cells(args.liberty)
    log(f"{len(instances)} instances, {len(cells)} Liberty cells")

    if args.check:
        patch = Patch.read(args.check)
        notes = [f"checked from {args.check}"]
    else:
        # Keep the nets that match the reference in every round
        found = None
        for round_index in range(args.rounds):
            rng = np.random.default_rng(args.seed + round_index)
            netlist = Netlist(ports, instances, cells, args.words, rng)
            state = dict(netlist.state)
            state.update(bias_state(netlist, rng))
            netlist.simulate(state)
            signals, _ = reference(netlist, False)
            matches = find_nets(netlist, signals)
            found = matches if found is None else {name: nets & matches[name] for name, nets in found.items() if name in matches}
            log(f"round {round_index + 1}: {sum(len(nets) for nets in found.values())} candidate nets")
        for name in sorted(found):
            nets = ", ".join(f"{net} ({'+' if sign else '-'})" for net, sign in sorted(found[name]))
            log(f"{name}: {nets}")
        patch, notes = (derive_limit if args.cut == "limit" else derive_markable)(netlist, found)
        for note in notes:
            log(note)

    # Check the spares and the patched function
    need = {}
    for _, master, _ in patch.gates:
        need[master] = need.get(master, 0) + 1
    have = free_spares(instances)
    for master, count in sorted(need.items()):
        log(f"{count} x {master}, {have.get(master, 0)} free in the enqueue spare groups")
    short = [master for master, count in need.items() if have.get(master, 0) < count]
    points, differing, failures = check(ports, instances, cells, patch, args.words, args.seed + 100)
    log(f"{len(patch.gates)} gates, {len(patch.moves)} pins moved")
    log(f"simulated {args.words * 64} vectors at {points} register, macro and output pins; "
        f"the new RTL differs from the old at {differing} register values")
    for failure in failures[:20]:
        log(f"mismatch: {failure}")
    if short:
        log(f"too few free spares of {', '.join(short)}")
    if failures or short or differing == 0:
        log("FAIL")
        return 1
    if args.out:
        patch.write(args.out, notes)
        log(f"wrote {args.out}")
    log("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
