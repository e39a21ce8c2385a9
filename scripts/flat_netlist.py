# ------------------------------------------------------------------
# flat_netlist.py  Reader of flat gate netlists with LEF pin directions
# ------------------------------------------------------------------
"""Connectivity of a flat structural Verilog netlist.

Pin directions and macro classes come from the LEF views of the platform, which
are read where they lie. Anything that the reader does not understand stops it
with NetlistError, naming the file and line.
"""

import bisect
import glob
import os
import re

REGISTER = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER_OR_INVERTER = re.compile(r"^(BUF|INV|CKINV|HB)")
KEYWORDS = {"always", "initial", "reg", "logic", "parameter", "localparam", "defparam", "generate", "function",
            "task", "specify", "supply0", "supply1", "tri", "genvar", "integer"}


class NetlistError(Exception):
    pass


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))
    if not lefs:
        raise NetlistError(f"no LEF files in {flow_home}/platforms/asap7/lef")
    return lefs


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.macro_class = ""
        self.pins = {}

    def is_block(self):
        return self.macro_class.startswith("BLOCK")

    def bus(self, base):
        """Bit names of a bus pin, most significant first."""
        bits = []
        for pin in self.pins:
            match = re.fullmatch(re.escape(base) + r"\[(\d+)\]", pin)
            if match:
                bits.append((int(match.group(1)), pin))
        return [pin for _, pin in sorted(bits, reverse=True)]


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = Master(words[1])
                    if master.name in masters:
                        master = masters[master.name]
                    masters[master.name] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None and not master.macro_class:
                    master.macro_class = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    master.pins.setdefault(pin, {"direction": None, "use": "SIGNAL"})
                elif words[0] == "DIRECTION" and pin is not None:
                    master.pins[pin]["direction"] = words[1].rstrip(";").upper()
                elif words[0] == "USE" and pin is not None:
                    master.pins[pin]["use"] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == master.name:
                        master = pin = None
    return masters


# ------------------------------------------------------------------
# Verilog tokens
# ------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<symbol>[(),;.{}\[\]:=\#])
""", re.S | re.X)


class Tokens:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.line_starts = [0] + [match.end() for match in re.finditer("\n", self.text)]
        self.items = []
        position = 0
        while position < len(self.text):
            match = TOKEN.match(self.text, position)
            if not match:
                self.fail_at(position, f"unreadable text '{self.text[position:position + 20].splitlines()[0]}'")
            kind = match.lastgroup
            if kind not in ("space", "comment"):
                value = match.group()
                if kind == "escaped":
                    kind, value = "name", value[1:]
                self.items.append((kind, value, position))
            position = match.end()
        self.index = 0

    def line_of(self, position):
        return bisect.bisect_right(self.line_starts, position)

    def fail_at(self, position, message):
        raise NetlistError(f"{self.path}:{self.line_of(position)}: {message}")

    def fail(self, message):
        position = self.items[min(self.index, len(self.items) - 1)][2] if self.items else 0
        self.fail_at(position, message)

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else (None, None, len(self.text))

    def next(self):
        item = self.peek()
        if item[0] is None:
            self.fail("unexpected end of file")
        self.index += 1
        return item

    def expect(self, value):
        kind, text, _ = self.next()
        if text != value:
            self.index -= 1
            self.fail(f"expected '{value}', found '{text}'")

    def name(self):
        kind, text, _ = self.next()
        if kind != "name":
            self.index -= 1
            self.fail(f"expected a name, found '{text}'")
        return text

    def number(self):
        kind, text, _ = self.next()
        if kind != "number":
            self.index -= 1
            self.fail(f"expected a number, found '{text}'")
        return int(text)

    def accept(self, value):
        if self.peek()[1] == value:
            self.index += 1
            return True
        return False


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

class Instance:
    def __init__(self, name, master, line):
        self.name = name
        self.master = master
        self.line = line
        self.pins = {}

    def unit(self):
        return self.name.split(".", 1)[0] if "." in self.name else "(top)"


class Netlist:
    """Instances with their pin nets, and the drivers and loads of every net.

    A load or driver is (instance, pin), or (None, port) for a top-level port.
    """

    def __init__(self, path, lefs=None):
        self.path = path
        self.masters = read_lefs(lefs or default_lefs())
        self.module = None
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = {}
        self.drivers = {}
        self.loads = {}
        self.parse(Tokens(path))
        self.connect()

    # Statements
    def parse(self, tokens):
        while tokens.peek()[0] is not None:
            keyword = tokens.peek()[1]
            if keyword == "module":
                if self.module is not None:
                    tokens.fail("a second module; the netlist must be flat")
                tokens.next()
                self.module = tokens.name()
                tokens.expect("(")
                while not tokens.accept(")"):
                    tokens.name()
                    tokens.accept(",")
                tokens.expect(";")
            elif self.module is None:
                tokens.fail(f"'{keyword}' outside a module")
            elif keyword in ("input", "output", "inout", "wire"):
                tokens.next()
                self.declaration(tokens, keyword)
            elif keyword == "assign":
                tokens.next()
                left = self.expression(tokens)
                tokens.expect("=")
                right = self.expression(tokens)
                tokens.expect(";")
                if len(left) != len(right):
                    tokens.fail("assign with sides of different widths")
                for target, source in zip(left, right):
                    if target is None or source is None:
                        tokens.fail("assign of a constant")
                    self.aliases.setdefault(source, []).append(target)
            elif keyword == "endmodule":
                tokens.next()
            elif tokens.peek()[0] == "name" and keyword not in KEYWORDS:
                self.instance(tokens)
            else:
                tokens.fail(f"unparsed statement at '{keyword}'")
        if self.module is None:
            raise NetlistError(f"{self.path}: no module")

    def declaration(self, tokens, kind):
        bits = None
        if tokens.accept("["):
            msb = tokens.number()
            tokens.expect(":")
            lsb = tokens.number()
            tokens.expect("]")
            step = -1 if msb >= lsb else 1
            bits = list(range(msb, lsb + step, step))
        while True:
            name = tokens.name()
            if bits is not None:
                self.ranges[name] = bits
            if kind != "wire":
                for bit in ([f"{name}[{index}]" for index in bits] if bits is not None else [name]):
                    self.ports[bit] = kind
            if tokens.accept(";"):
                return
            tokens.expect(",")

    def expression(self, tokens):
        """Nets of a connection, most significant first; None for a constant bit."""
        kind, text, _ = tokens.peek()
        if text == "{":
            tokens.next()
            nets = []
            while True:
                nets.extend(self.expression(tokens))
                if tokens.accept("}"):
                    return nets
                tokens.expect(",")
        if kind == "constant":
            tokens.next()
            width = text.partition("'")[0]
            return [None] * (int(width) if width else 1)
        name = tokens.name()
        if tokens.accept("["):
            index = tokens.number()
            if tokens.peek()[1] == ":":
                tokens.fail("part selects are not read")
            tokens.expect("]")
            return [f"{name}[{index}]"]
        if name in self.ranges:
            return [f"{name}[{index}]" for index in self.ranges[name]]
        return [name]

    def instance(self, tokens):
        master_name = tokens.name()
        start = tokens.peek()[2]
        if tokens.peek()[1] == "#":
            tokens.fail(f"parameters on an instance of {master_name}")
        name = tokens.name()
        if name in self.instances:
            tokens.fail(f"instance {name} appears twice")
        master = self.masters.get(master_name)
        if master is None:
            tokens.fail(f"{master_name} ({name}) has no LEF view")
        instance = Instance(name, master, tokens.line_of(start))
        tokens.expect("(")
        while not tokens.accept(")"):
            tokens.expect(".")
            pin = tokens.name()
            tokens.expect("(")
            nets = [] if tokens.peek()[1] == ")" else self.expression(tokens)
            tokens.expect(")")
            tokens.accept(",")
            if not nets:
                continue
            if pin in master.pins:
                bits = [pin]
            else:
                bits = master.bus(pin)
                if not bits:
                    tokens.fail(f"{master_name} has no pin {pin} ({name})")
            if len(bits) != len(nets):
                tokens.fail(f"{name}/{pin} has {len(bits)} bits and {len(nets)} nets")
            for bit, net in zip(bits, nets):
                if master.pins[bit]["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
                    tokens.fail(f"{master_name}/{bit} has no known direction ({name})")
                if net is not None:
                    instance.pins[bit] = net
        tokens.expect(";")
        self.instances[name] = instance

    # Drivers and loads
    def connect(self):
        for port, direction in self.ports.items():
            if direction in ("input", "inout"):
                self.drivers.setdefault(port, []).append((None, port))
            if direction in ("output", "inout"):
                self.loads.setdefault(port, []).append((None, port))
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                direction = instance.master.pins[pin]["direction"]
                if direction in ("OUTPUT", "INOUT"):
                    self.drivers.setdefault(net, []).append((instance, pin))
                if direction in ("INPUT", "INOUT"):
                    self.loads.setdefault(net, []).append((instance, pin))
        # An assign carries the loads of its target to the source net.
        for source, targets in self.aliases.items():
            pending = list(targets)
            while pending:
                target = pending.pop()
                self.loads.setdefault(source, []).extend(self.loads.pop(target, []))
                pending.extend(self.aliases.get(target, []))

    def pin_direction(self, instance, pin):
        return instance.master.pins[pin]["direction"]

    def inputs(self, instance):
        return [pin for pin in instance.pins if self.pin_direction(instance, pin) == "INPUT"
                and instance.master.pins[pin]["use"] not in ("POWER", "GROUND")]

    def outputs(self, instance):
        return [pin for pin in instance.pins if self.pin_direction(instance, pin) == "OUTPUT"]
