#!/usr/bin/env python3
# ------------------------------------------------------------------
# metal_patch.py  Spare reconnection of revision 02
# ------------------------------------------------------------------
"""Usage: metal_patch.py --netlist V --def DEF --liberty LIB... -o PATCH.json [--lef LEF...]"""

import argparse
import collections
import gzip
import hashlib
import json
import math
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_netlist import Netlist, NetlistError, default_lefs  # noqa: E402

VECTORS = 8192
SEED = 2
CONE_DEPTH = 8
CARRY_DEPTH = 4
COUNTERS = (("updates", "u_cdc.core_updates"), ("drops", "u_cdc.core_drops"))
ID_REGISTER = "u_regs.hrdata"
ADDRESS_PORT = "ahb_haddr"
# A word read of the register file, and the bits of ID 0x4650_4501 that show index 0
ID_READ_PORTS = {"ahb_hsel": 1, "ahb_hready": 1, "ahb_htrans[1]": 1, "ahb_hwrite": 0, "ahb_hsize[2]": 0,
                 "ahb_hsize[1]": 1, "ahb_hsize[0]": 0, "scan_en": 0, "scan_mode": 0}
ID_BITS_SET = (0, 8)
ID_BITS_CLEAR = (1, 9)
SPARE_NAME = re.compile(r"^spare_(.+)_([a-z]+[0-9]*)_(\d+)$")
NOR_BY_INPUTS = {2: "NOR2x1", 3: "NOR3x1"}
CELL_SUFFIX = "_ASAP7_75t_L"


class PatchError(Exception):
    pass


# ------------------------------------------------------------------
# Liberty functions
# ------------------------------------------------------------------

def lines_of(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        yield from handle


def parse_function(text):
    """Expression tree of a Liberty function: ('var', pin), ('const', 0|1), ('not', x), ('and'|'or'|'xor', a, b)."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'()*&|+^]", text)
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
            return ("not", primary())
        if token == "(":
            node = disjunction()
            if take() != ")":
                raise PatchError(f"unbalanced function '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise PatchError(f"unreadable function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (re.match(r"[A-Za-z_01(!]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise PatchError(f"unread rest of function '{text}'")
    return tree


def evaluate(tree, values, mask):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~evaluate(tree[1], values, mask) & mask
    left, right = evaluate(tree[1], values, mask), evaluate(tree[2], values, mask)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.functions = {}
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        direction = None
        for line in lines_of(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                pin = None
                continue
            if cell is None:
                continue
            if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
                cell.sequential = True
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin, direction = match.group(1), None
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match:
                direction = match.group(1)
            match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
            if match and pin and direction == "output" and pin not in cell.functions:
                cell.functions[pin] = parse_function(match.group(1))
    return cells


# ------------------------------------------------------------------
# Bit-parallel simulation
# ------------------------------------------------------------------

class Simulator:
    """Values of nets over a set of vectors, one bit a vector.

    Ports, register outputs and anything without a function are leaves with
    seeded random values unless a value is given. Edits move pins to other nets
    and add cells, which is how the patched netlist is simulated."""

    def __init__(self, netlist, cells, count, given=None, edits=None, added=None):
        self.netlist = netlist
        self.cells = cells
        self.count = count
        self.mask = (1 << count) - 1
        self.given = dict(given or {})
        self.edits = dict(edits or {})
        self.added = dict(added or {})
        self.values = {}
        self.drivers = {}
        for name, (master, pins) in self.added.items():
            for pin, net in pins.items():
                if pin in cells[master].functions:
                    self.drivers[net] = (name, master, pins, pin)

    def connection(self, instance, pin):
        return self.edits.get((instance.name, pin), instance.pins.get(pin))

    def leaf(self, net):
        if net not in self.given:
            seed = int(hashlib.sha256(f"{SEED}:{net}".encode()).hexdigest()[:16], 16)
            self.given[net] = random.Random(seed).getrandbits(self.count)
        return self.given[net]

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            inputs = self.inputs_of(current)
            if inputs is None:
                self.values[current] = self.leaf(current)
                stack.pop()
                continue
            pending = [item for item in inputs.values() if item not in self.values]
            if pending:
                if len(stack) > 100000:
                    raise PatchError(f"combinational loop near {current}")
                stack.extend(pending)
                continue
            tree = self.tree_of(current)
            self.values[current] = evaluate(tree, {pin: self.values[item] for pin, item in inputs.items()}, self.mask)
            stack.pop()
        return self.values[net]

    def source(self, net):
        """(instance name, master, pin map, output pin) of the net's driver, or None."""
        if net in self.given:
            return None
        if net in self.drivers:
            return self.drivers[net]
        for instance, pin in self.netlist.drivers.get(net, []):
            if instance is None:
                return None
            if self.edits.get((instance.name, pin), net) != net:
                continue
            pins = {name: self.connection(instance, name) for name in instance.pins}
            return instance.name, instance.master.name, pins, pin
        for (name, pin), target in self.edits.items():
            if target == net:
                instance = self.netlist.instances[name]
                if instance.master.pins[pin]["direction"] == "OUTPUT":
                    pins = {other: self.connection(instance, other) for other in instance.pins}
                    return name, instance.master.name, pins, pin
        return None

    def inputs_of(self, net):
        source = self.source(net)
        if source is None:
            return None
        _, master, pins, pin = source
        cell = self.cells.get(master)
        if cell is None or cell.sequential or pin not in cell.functions:
            return None
        variables = set()
        stack = [cell.functions[pin]]
        while stack:
            node = stack.pop()
            if node[0] == "var":
                variables.add(node[1])
            elif node[0] != "const":
                stack.extend(node[1:])
        missing = [name for name in variables if pins.get(name) is None]
        if missing:
            raise PatchError(f"{source[0]} ({master}) has no net on {', '.join(missing)}")
        return {name: pins[name] for name in variables}

    def tree_of(self, net):
        _, master, _, pin = self.source(net)
        return self.cells[master].functions[pin]


def fan_in(simulator, net, depth):
    """Nets in the combinational cone of a net, up to depth gates back."""
    seen = {net: 0}
    queue = collections.deque([net])
    while queue:
        current = queue.popleft()
        if seen[current] >= depth:
            continue
        inputs = simulator.inputs_of(current)
        for item in (inputs or {}).values():
            if item not in seen:
                seen[item] = seen[current] + 1
                queue.append(item)
    return seen


def popcount(value):
    return bin(value).count("1")


# ------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------

def register_bits(netlist, name):
    bits = {}
    pattern = re.compile(re.escape(name) + r"\[(\d+)\]\$")
    for instance in netlist.instances.values():
        match = pattern.match(instance.name)
        if match:
            bits[int(match.group(1))] = instance
    if not bits:
        raise PatchError(f"no register {name} in the netlist")
    for bit, instance in bits.items():
        if "QN" not in instance.pins or "D" not in instance.pins:
            raise PatchError(f"{instance.name} ({instance.master.name}) has no QN or D net")
    return [bits[bit] for bit in range(len(bits))]


def counter_vectors(qn_nets, count, rng):
    """Counter states over the vectors: runs of low ones, full and one bit short of full, and random."""
    width = len(qn_nets)
    full = (1 << width) - 1
    patterns = [(1 << ones) - 1 for ones in range(width + 1)]
    patterns += [full ^ (1 << bit) for bit in range(width)]
    patterns += [full ^ (1 << bit) ^ (1 << (width - 1)) for bit in range(width - 1)]
    states = []
    for index in range(count):
        if index < count // 2:
            states.append(patterns[index % len(patterns)])
        else:
            states.append(rng.getrandbits(width))
    given = {}
    for bit, net in enumerate(qn_nets):
        value = 0
        for index, state in enumerate(states):
            if not (state >> bit) & 1:
                value |= 1 << index
        given[net] = value
    return given


def increment(q_bits, mask):
    carry = mask
    result = []
    for q in q_bits:
        result.append(q ^ carry)
        carry &= q
    return result


def is_and2(cell):
    if cell is None or cell.sequential or len(cell.functions) != 1:
        return None
    pin, tree = next(iter(cell.functions.items()))
    names = set()
    stack = [tree]
    while stack:
        node = stack.pop()
        if node[0] == "var":
            names.add(node[1])
        elif node[0] != "const":
            stack.extend(node[1:])
    if len(names) != 2:
        return None
    a, b = sorted(names)
    table = [evaluate(tree, {a: x, b: y}, 1) for x in (0, 1) for y in (0, 1)]
    return (a, b, pin) if table == [0, 0, 0, 1] else None


def registers_reached(netlist, cells, instance, pin):
    """Registers, or "a port", that a load pin leads to through logic."""
    if instance is None:
        return {"a port"}
    cell = cells.get(instance.master.name)
    if cell is None or cell.sequential:
        return {instance.name}
    start = [instance.pins[out] for out in netlist.outputs(instance)]
    seen, queue, reached = set(start), list(start), set()
    while queue:
        for load, _ in netlist.loads.get(queue.pop(), []):
            if load is None:
                reached.add("a port")
                continue
            cell = cells.get(load.master.name)
            if cell is None or cell.sequential:
                reached.add(load.name)
                continue
            for out in netlist.outputs(load):
                if load.pins[out] not in seen:
                    seen.add(load.pins[out])
                    queue.append(load.pins[out])
    return reached


# ------------------------------------------------------------------
# Saturating counters
# ------------------------------------------------------------------

def analyse_counter(netlist, cells, part, register):
    bits = register_bits(netlist, register)
    if len(bits) != 16:
        raise PatchError(f"{register} has {len(bits)} bits, not 16")
    qn = [bit.pins["QN"] for bit in bits]
    d = [bit.pins["D"] for bit in bits]
    rng = random.Random(f"{SEED}:{register}")
    given = counter_vectors(qn, VECTORS, rng)
    simulator = Simulator(netlist, cells, VECTORS, given)
    mask = simulator.mask
    q = [~simulator.value(net) & mask for net in qn]
    plus = increment(q, mask)
    full_ref = mask
    for value in q:
        full_ref &= value

    # The hold gate is an AND2 in the cone of every bit.
    cones = [fan_in(simulator, net, CONE_DEPTH) for net in d]
    common = set(cones[0]).intersection(*cones[1:])
    found = []
    for net in sorted(common):
        source = simulator.source(net)
        if source is None:
            continue
        name, master, pins, out_pin = source
        shape = is_and2(cells.get(master))
        if shape is None or out_pin != shape[2]:
            continue
        for event_pin, enable_pin in ((shape[0], shape[1]), (shape[1], shape[0])):
            event, enable = simulator.value(pins[event_pin]), simulator.value(pins[enable_pin])
            if all(simulator.value(d[i]) == enable & ((event & q[i]) | (~event & plus[i])) & mask for i in range(16)):
                found.append((name, master, event_pin, pins[event_pin], enable_pin, pins[enable_pin]))
    if len(found) != 1:
        raise PatchError(f"{register}: {len(found)} AND2 gates hold the counter as 'enable & (idle ? Q : Q + 1)', "
                         f"not one: {[item[0] for item in found]}")
    hold, hold_master, event_pin, event_net, enable_pin, enable_net = found[0]

    # Loads of the hold term that reach other registers keep its old function,
    # from a copy of the AND2 made of spares.
    bit_names = {bit.name for bit in bits}
    hold_net = netlist.instances[hold].pins[is_and2(cells.get(hold_master))[2]]
    others, other_registers = [], set()
    for instance, pin in netlist.loads.get(hold_net, []):
        reached = registers_reached(netlist, cells, instance, pin)
        if reached - bit_names:
            others.append((instance.name, pin))
            other_registers |= reached - bit_names
    if "a port" in other_registers:
        raise PatchError(f"{register}: the hold gate {hold} reaches a port")

    # From here the event and enable nets are free, so that every state meets
    # every event; the relation must hold as well with them cut.
    given = dict(given, **{event_net: rng.getrandbits(VECTORS), enable_net: rng.getrandbits(VECTORS)})
    simulator = Simulator(netlist, cells, VECTORS, given)
    event, enable = simulator.value(event_net), simulator.value(enable_net)
    if not all(simulator.value(d[i]) == enable & ((event & q[i]) | (~event & plus[i])) & mask for i in range(16)):
        raise PatchError(f"{register}: the next state depends on more than the hold gate's inputs")

    # Carry: the NAND of the low bits that the top bit's increment reads
    top_cone = fan_in(simulator, d[15], CARRY_DEPTH)
    carry_net, carry_bits = None, 0
    for net in sorted(top_cone):
        if net in qn or net in given:
            continue
        value = simulator.value(net)
        low = mask
        for bits_in in range(1, 16):
            low &= q[bits_in - 1]
            if value == ~low & mask and bits_in > carry_bits:
                carry_net, carry_bits = net, bits_in
    if carry_net is None or 16 - carry_bits + 1 not in NOR_BY_INPUTS:
        raise PatchError(f"{register}: no net in the top bit's cone is the NAND of bits 0 to 13 or 14")

    # keep = idle | full. With one QN above the carry, the OAI21 forms it from the
    # event itself: !(event & (carry_n | QN15)).
    full_inputs = [carry_net] + qn[carry_bits:]
    full_cell = NOR_BY_INPUTS[len(full_inputs)]
    names = {"full": f"rev02_{part}_full", "keep_n": f"rev02_{part}_keep_n", "keep": f"rev02_{part}_keep",
             "event": f"rev02_{part}_event"}
    if len(full_inputs) == 2:
        gates = [
            {"role": "event", "cell": "INVx1", "inputs": [event_net], "output": names["event"]},
            {"role": "keep", "cell": "OAI21x1", "inputs": full_inputs + [names["event"]], "output": names["keep"]},
        ]
    else:
        gates = [
            {"role": "full", "cell": full_cell, "inputs": full_inputs, "output": names["full"]},
            {"role": "keep_n", "cell": "NOR2x1", "inputs": [event_net, names["full"]], "output": names["keep_n"]},
            {"role": "keep", "cell": "INVx1", "inputs": [names["keep_n"]], "output": names["keep"]},
        ]
    moves = [(hold, event_pin, event_net, names["keep"])]
    if others:
        names.update({"hold_copy_n": f"rev02_{part}_hold_copy_n", "hold_copy": f"rev02_{part}_hold_copy"})
        gates += [
            {"role": "hold_copy_n", "cell": "NAND2x1", "inputs": [event_net, enable_net], "output": names["hold_copy_n"]},
            {"role": "hold_copy", "cell": "INVx1", "inputs": [names["hold_copy_n"]], "output": names["hold_copy"]},
        ]
        moves += [(instance, pin, hold_net, names["hold_copy"]) for instance, pin in others]

    def expected(values):
        idle = values[event_net] | full_ref
        return [values[enable_net] & ((idle & q[i]) | (~idle & plus[i])) & mask for i in range(16)]

    anchors = [hold] + [bits[index].name for index in range(carry_bits, 16)]
    description = {
        "register": register, "hold_gate": hold, "hold_cell": hold_master, "event_pin": event_pin,
        "event_net": event_net, "enable_net": enable_net, "carry_net": carry_net, "carry_of_bits": f"0-{carry_bits - 1}",
        "full_gate": full_cell, "hold_loads_kept": [f"{instance}/{pin}" for instance, pin in others],
        "registers_kept": sorted(other_registers),
    }
    kept = [netlist.instances[name].pins["D"] for name in sorted(other_registers)]
    checks = {"bits": d, "qn": qn, "given": given, "expected": expected, "reads": (event_net, enable_net),
              "kept": kept}
    return {"name": part, "description": description, "gates": gates, "moves": moves, "anchors": anchors,
            "checks": checks}


def check_counter(netlist, cells, part, edits, added):
    """Every counter state with every value of the event and the enable, 2^18 vectors."""
    checks = part["checks"]
    qn, (event_net, enable_net) = checks["qn"], checks["reads"]
    variables = qn + [event_net, enable_net]
    count = 1 << len(variables)
    mask = (1 << count) - 1
    given = {}
    for index, net in enumerate(variables):
        run = 1 << index
        repeat = mask // ((1 << (2 * run)) - 1)
        given[net] = (((1 << run) - 1) << run) * repeat
    patched = Simulator(netlist, cells, count, given, edits, added)
    q = [~given[net] & mask for net in qn]
    plus = increment(q, mask)
    full = mask
    for value in q:
        full &= value
    idle = given[event_net] | full
    enable = given[enable_net]
    for bit, net in enumerate(checks["bits"]):
        if patched.value(net) != enable & ((idle & q[bit]) | (~idle & plus[bit])) & mask:
            raise PatchError(f"patched {part['description']['register']}[{bit}] does not saturate as planned")

    # Other registers on the hold term keep their next state; their other inputs
    # take the same seeded values in both netlists.
    original = Simulator(netlist, cells, count, given)
    for net in checks["kept"]:
        if patched.value(net) != original.value(net):
            raise PatchError(f"{part['name']}: the register on {net} changes its next state")
    part["description"]["vectors_checked"] = count


# ------------------------------------------------------------------
# ID value
# ------------------------------------------------------------------

def buffered_copies(netlist, cells, net):
    """Nets that carry the value of net through buffers alone."""
    copies = [net]
    index = 0
    while index < len(copies):
        for instance, _ in netlist.loads.get(copies[index], []):
            if instance is None:
                continue
            cell = cells.get(instance.master.name)
            if cell is None or cell.sequential or len(cell.functions) != 1:
                continue
            pin, tree = next(iter(cell.functions.items()))
            if tree[0] == "var" and pin in instance.pins and instance.pins[pin] not in copies:
                copies.append(instance.pins[pin])
        index += 1
    return copies


def id_vectors(netlist, rng):
    """Random vectors, and as many reads of a register with the index often 0."""
    given = {}
    half = VECTORS // 2
    ports = [name for name, kind in netlist.ports.items() if kind == "input"]
    for port in ports:
        given[port] = rng.getrandbits(VECTORS)
    mask_low = (1 << half) - 1
    for port, value in ID_READ_PORTS.items():
        if port not in netlist.ports:
            raise PatchError(f"no port {port}")
        given[port] = (given[port] & mask_low) | ((((1 << half) - 1) if value else 0) << half)
    indexes = [0 if rng.random() < 0.5 else rng.randrange(16) for _ in range(half)]
    for bit in range(12):
        port = f"{ADDRESS_PORT}[{bit}]"
        value = 0
        for index, word in enumerate(indexes):
            if 2 <= bit <= 5 and (word >> (bit - 2)) & 1:
                value |= 1 << index
        given[port] = (given[port] & mask_low) | (value << half)
    return given


def analyse_id(netlist, cells, layout):
    bits = register_bits(netlist, ID_REGISTER)
    rng = random.Random(f"{SEED}:{ID_REGISTER}")
    given = id_vectors(netlist, rng)
    simulator = Simulator(netlist, cells, VECTORS, given)
    mask = simulator.mask
    d = {index: bits[index].pins["D"] for index in ID_BITS_SET + ID_BITS_CLEAR}
    value = {index: simulator.value(net) for index, net in d.items()}
    address = [simulator.value(f"{ADDRESS_PORT}[{bit}]") for bit in range(2, 6)]
    zero = ~(address[0] | address[1] | address[2] | address[3]) & mask

    # Index 0 reads ID bits 0 and 8 as one and bits 1 and 9 as zero.
    for index in ID_BITS_CLEAR:
        if value[index] & zero:
            raise PatchError(f"{ID_REGISTER}[{index}] loads a one at index 0")
    if (value[ID_BITS_SET[0]] ^ value[ID_BITS_SET[1]]) & zero:
        raise PatchError(f"{ID_REGISTER}[0] and [8] differ at index 0")
    reads = popcount(value[0] & zero)
    if reads < VECTORS // 64:
        raise PatchError(f"only {reads} vectors read ID; the read vectors miss the register file")

    # Address nets: a buffered copy of each haddr bit in the cone of bit 0, nearest the registers
    cone = fan_in(simulator, d[0], CONE_DEPTH * 2)
    anchor = centre_of(layout, [bits[0].name, bits[1].name])
    chosen = []
    for bit in range(2, 6):
        port = f"{ADDRESS_PORT}[{bit}]"
        copies = [net for net in buffered_copies(netlist, cells, port) if net != port and net in cone]
        if not copies:
            raise PatchError(f"no buffered copy of {port} reaches {ID_REGISTER}[0]")
        for net in copies:
            if simulator.value(net) != simulator.value(port):
                raise PatchError(f"{net} does not carry {port}")
        chosen.append(min(copies, key=lambda net: (net_distance(netlist, layout, net, anchor), net)))

    names = {role: f"rev02_id_{role}" for role in ("low_zero", "high_zero", "d0_n", "d0", "d1_n", "hit_n", "d1")}
    gates = [
        {"role": "low_zero", "cell": "NOR2x1", "inputs": chosen[0:2], "output": names["low_zero"]},
        {"role": "high_zero", "cell": "NOR2x1", "inputs": chosen[2:4], "output": names["high_zero"]},
        {"role": "d0_n", "cell": "INVx1", "inputs": [d[0]], "output": names["d0_n"]},
        {"role": "d0", "cell": "AOI21x1", "inputs": [names["low_zero"], names["high_zero"], names["d0_n"]],
         "output": names["d0"]},
        {"role": "d1_n", "cell": "INVx1", "inputs": [d[1]], "output": names["d1_n"]},
        {"role": "hit_n", "cell": "NAND3x1", "inputs": [d[0], names["low_zero"], names["high_zero"]],
         "output": names["hit_n"]},
        {"role": "d1", "cell": "NAND2x1", "inputs": [names["d1_n"], names["hit_n"]], "output": names["d1"]},
    ]
    moves = [(bits[0].name, "D", d[0], names["d0"]), (bits[1].name, "D", d[1], names["d1"])]

    def expected(values):
        return [values[d[0]] & ~zero & mask, (values[d[1]] | (values[d[0]] & zero)) & mask]

    description = {"register": ID_REGISTER, "next_state_nets": [d[0], d[1]], "address_nets": chosen,
                   "id_reads": reads}
    checks = {"given": given, "expected": expected, "reads": (d[0], d[1]), "moved": [names["d0"], names["d1"]]}
    return {"name": "id", "description": description, "gates": gates, "moves": moves,
            "anchors": [bits[0].name, bits[1].name], "checks": checks}


def check_id(netlist, cells, part, edits, added):
    checks = part["checks"]
    original = Simulator(netlist, cells, VECTORS, checks["given"])
    patched = Simulator(netlist, cells, VECTORS, checks["given"], edits, added)
    values = {net: original.value(net) for net in checks["reads"]}
    for index, (net, wanted) in enumerate(zip(checks["moved"], checks["expected"](values))):
        if patched.value(net) != wanted:
            raise PatchError(f"patched {ID_REGISTER}[{index}] does not load the new ID as planned")


# ------------------------------------------------------------------
# Places and spares
# ------------------------------------------------------------------

class Layout:
    def __init__(self, path, lefs):
        self.path = path
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.sizes = {}
        for lef in lefs:
            master = None
            for line in open(lef):
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    self.sizes[master] = (float(words[1]), float(words[3]))
        self.places = {}
        self.masters = {}
        body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
        for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \S+", body):
            name, master = match.group(1).replace("\\", ""), match.group(2)
            width, height = self.sizes.get(master, (0.0, 0.0))
            self.places[name] = (int(match.group(3)) / self.units + width / 2,
                                 int(match.group(4)) / self.units + height / 2)
            self.masters[name] = master
        self.digest = hashlib.sha256(text.encode()).hexdigest()


def centre_of(layout, names):
    points = [layout.places[name] for name in names if name in layout.places]
    if not points:
        raise PatchError(f"none of {names[:3]} is placed")
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def net_distance(netlist, layout, net, point):
    pins = netlist.drivers.get(net, []) + netlist.loads.get(net, [])
    places = [layout.places[instance.name] for instance, _ in pins if instance is not None
              and instance.name in layout.places]
    return min((math.hypot(x - point[0], y - point[1]) for x, y in places), default=float("inf"))


def free_spares(netlist, layout):
    """Spare gates whose inputs all sit on their cluster's tie and whose output is open."""
    spares = collections.defaultdict(list)
    clusters = collections.defaultdict(list)
    for name, instance in netlist.instances.items():
        match = SPARE_NAME.match(name)
        if not match or name not in layout.places:
            continue
        cluster = match.group(1)
        clusters[cluster].append(layout.places[name])
        tie = f"spare_{cluster}_tie"
        inputs = netlist.inputs(instance)
        outputs = netlist.outputs(instance)
        if not inputs or any(instance.pins[pin] != tie for pin in inputs):
            continue
        if any(netlist.loads.get(instance.pins[pin]) for pin in outputs):
            continue
        spares[(cluster, instance.master.name)].append(name)
    centres = {cluster: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for cluster, points in clusters.items()}
    for names in spares.values():
        names.sort(key=lambda name: int(SPARE_NAME.match(name).group(3)))
    return spares, centres


def whole_cluster(spares, centres, cells, point):
    """The nearest cluster that still holds every cell of a part, or None."""
    need = collections.Counter(cell + CELL_SUFFIX for cell in cells)
    choices = [(math.hypot(x - point[0], y - point[1]), cluster) for cluster, (x, y) in centres.items()
               if all(len(spares.get((cluster, master), [])) >= count for master, count in need.items())]
    return min(choices)[1] if choices else None


def take_spare(spares, centres, cell, point, cluster=None):
    master = cell + CELL_SUFFIX
    choices = [(math.hypot(centres[name][0] - point[0], centres[name][1] - point[1]), name)
               for (name, kind), names in spares.items() if kind == master and names and cluster in (None, name)]
    if not choices:
        raise PatchError(f"no free spare {master} is left")
    distance, cluster = min(choices)
    return spares[(cluster, master)].pop(0), cluster, distance


# ------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------

def input_pins(netlist, master):
    pins = netlist.masters[master].pins
    return sorted(pin for pin, item in pins.items() if item["direction"] == "INPUT" and item["use"] == "SIGNAL")


def output_pin(netlist, master):
    pins = [pin for pin, item in netlist.masters[master].pins.items() if item["direction"] == "OUTPUT"]
    if len(pins) != 1:
        raise PatchError(f"{master} has {len(pins)} outputs")
    return pins[0]


def build(netlist, cells, layout, parts, gate_by_gate):
    spares, centres = free_spares(netlist, layout)
    if not spares:
        raise PatchError(f"no free spare cells in {layout.path}")
    used, connections, edits, added = [], [], {}, {}
    for part in parts:
        anchor = centre_of(layout, part["anchors"])
        home = None if gate_by_gate else whole_cluster(spares, centres, [gate["cell"] for gate in part["gates"]], anchor)
        for gate in part["gates"]:
            instance, cluster, distance = take_spare(spares, centres, gate["cell"], anchor, home)
            master = gate["cell"] + CELL_SUFFIX
            pins = input_pins(netlist, master)
            if len(pins) != len(gate["inputs"]):
                raise PatchError(f"{master} has inputs {pins}, the gate needs {len(gate['inputs'])}")
            out = output_pin(netlist, master)
            tie = netlist.instances[instance].pins[pins[0]]
            mapping = dict(zip(pins, gate["inputs"]))
            mapping[out] = gate["output"]
            for pin in pins:
                connections.append({"instance": instance, "pin": pin, "from": tie, "to": mapping[pin]})
            connections.append({"instance": instance, "pin": out, "from": None, "to": gate["output"]})
            added[instance] = (master, mapping)
            used.append({"instance": instance, "cell": master, "cluster": cluster, "part": part["name"],
                         "role": gate["role"], "distance_um": round(distance, 2)})
        for instance, pin, old, new in part["moves"]:
            connections.append({"instance": instance, "pin": pin, "from": old, "to": new})
            edits[(instance, pin)] = new
    return used, connections, edits, added


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("-o", "--out", required=True)
    parser.add_argument("--gate-by-gate", action="store_true",
                        help="take each spare from the nearest cluster that holds its cell, rather than each part's "
                             "spares from the nearest cluster that holds them all")
    args = parser.parse_args()

    try:
        lefs = args.lef or default_lefs()
        netlist = Netlist(args.netlist, lefs)
        cells = read_liberty(args.liberty)
        layout = Layout(args.layout, lefs)

        parts = [analyse_counter(netlist, cells, part, register) for part, register in COUNTERS]
        parts.append(analyse_id(netlist, cells, layout))
        used, connections, edits, added = build(netlist, cells, layout, parts, args.gate_by_gate)
        for part in parts[:2]:
            check_counter(netlist, cells, part, edits, added)
        check_id(netlist, cells, parts[2], edits, added)
    except (PatchError, NetlistError) as error:
        sys.exit(f"metal_patch.py: {error}")

    new_nets = [gate["output"] for part in parts for gate in part["gates"]]
    changed = []
    for item in connections:
        for net in (item["from"], item["to"]):
            if net is not None and net not in new_nets and net not in changed:
                changed.append(net)
    patch = {
        "netlist": os.path.abspath(args.netlist),
        "def": os.path.abspath(args.layout),
        "def_sha256": layout.digest,
        "vectors": VECTORS,
        "parts": [dict(part["description"], name=part["name"]) for part in parts],
        "spares": used,
        "connections": connections,
        "new_nets": new_nets,
        "changed_nets": changed,
        "rerouted_nets": len(changed) + len(new_nets),
    }
    with open(args.out, "w") as handle:
        json.dump(patch, handle, indent=2)
        handle.write("\n")

    for part in parts:
        print(f"{part['name']:8s} " + ", ".join(f"{key} {value}" for key, value in part["description"].items()
                                                 if key != "register"))
    for item in used:
        print(f"spare {item['instance']:24s} {item['cell']:22s} {item['part']:8s} {item['role']:10s} "
              f"{item['distance_um']:6.1f} um")
    print(f"{len(used)} spares, {len(connections)} pin connections, {len(new_nets)} new nets, "
          f"{len(changed)} changed nets, {patch['rerouted_nets']} nets to route")


if __name__ == "__main__":
    main()
