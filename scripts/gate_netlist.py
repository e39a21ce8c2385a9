# ------------------------------------------------------------------
# gate_netlist.py  Flat gate-level netlist reader for the checks
# ------------------------------------------------------------------

import collections
import re

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
TYPE_WORDS = {"logic", "wire", "reg", "signed", "unsigned", "bit", "var"}


class NetlistError(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def split_bits(text):
    """Bit nets of a connection: one net, a concatenation, or a constant."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise NetlistError(f"unreadable concatenation {text[:60]}")
        bits = []
        for part in re.split(r",(?![^{]*})", text[1:-1]):
            bits += split_bits(part)
        return bits
    if re.fullmatch(r"\d*'[bhd][0-9a-fA-FxXzZ_]+", text):
        return [f"const:{text}"]
    return [clean(text)]


def statements(text):
    """Statements of a module body, ending at semicolons outside escaped names."""
    parts, current, index, length = [], [], 0, len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            end = index
            while end < length and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ";":
            parts.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current).strip())
    return parts


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


class CellModels:
    """Pin directions of the cells, read from their Verilog models."""

    def __init__(self, paths):
        self.pins = {}
        for path in paths:
            text = strip_comments(open(path).read())
            for match in re.finditer(r"\bmodule\s+([\w$]+)(.*?)\bendmodule", text, re.S):
                name, body = match.groups()
                pins, direction = {}, None
                for token in re.findall(r"\[[^\]]*\]|[A-Za-z_][\w$]*|[;,()=]", body):
                    if token in ("input", "output", "inout"):
                        direction = token
                    elif token in (";", ")", "="):
                        direction = None
                    elif direction and token not in TYPE_WORDS and token[0] != "[" and token != ",":
                        pins[token] = direction
                self.pins[name] = pins

    def direction(self, master, pin):
        return self.pins.get(master, {}).get(pin)

    def is_scan_register(self, master):
        pins = self.pins.get(master, {})
        return pins.get("SI") == "input" and pins.get("SE") == "input" and (
            pins.get("Q") == "output" or pins.get("QN") == "output")

    def single_input(self, master):
        pins = self.pins.get(master, {})
        inputs = [pin for pin, way in pins.items() if way == "input"]
        outputs = [pin for pin, way in pins.items() if way == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0]
        return None


class Netlist:
    def __init__(self, path, models):
        self.path = path
        self.models = models
        self.text = open(path).read()
        body = strip_comments(self.text)
        modules = re.findall(r"\bmodule\s+(\S+?)\s*\(", body)
        if len(modules) != 1:
            raise NetlistError(f"{path}: expected one flat module, found {len(modules)}")
        self.top = clean(modules[0])
        start = body.index(";", body.index("module")) + 1
        end = body.rindex("endmodule")
        self.ports = collections.OrderedDict()
        self.instances = collections.OrderedDict()
        self.assigns = []
        for statement in statements(body[start:end]):
            head = statement.split(None, 1)
            if not head:
                continue
            keyword = head[0]
            if keyword in ("input", "output", "inout"):
                match = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)", statement, re.S)
                if not match:
                    raise NetlistError(f"unreadable port declaration: {statement[:80]}")
                direction, high, low, names = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                for name in names.split(","):
                    self.ports[clean(name)] = (direction, width)
            elif keyword in ("wire", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
                if not match:
                    raise NetlistError(f"unreadable assignment: {statement[:80]}")
                self.assigns.append((split_bits(match.group(1)), split_bits(match.group(2))))
            else:
                match = re.fullmatch(rf"(\S+)\s+({IDENTIFIER})\s*\((.*)\)", statement, re.S)
                if not match:
                    raise NetlistError(f"unreadable statement: {statement[:80]}")
                master, name, connections = match.groups()
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", connections):
                    pins[pin] = split_bits(net)
                self.instances[clean(name)] = (master, pins)
        self._index()

    def _index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, bits in pins.items():
                direction = self.models.direction(master, pin)
                for bit in bits:
                    if direction == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads[bit].append((name, pin))
        for targets, sources in self.assigns:
            if len(targets) != len(sources):
                raise NetlistError("assignment of unequal widths")
            for target, source in zip(targets, sources):
                self.driver[target] = ("assign", source)
                self.loads[source].append(("assign", target))
        for port, (direction, width) in self.ports.items():
            bits = [port] if width == 1 else [f"{port}[{index}]" for index in range(width)]
            for bit in bits:
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))

    def masters(self):
        return collections.Counter(master for master, _ in self.instances.values())

    # A spare flop stays out of the chains while its clock pin is on its tie.
    def scan_registers(self):
        return [name for name, (master, _) in self.instances.items()
                if self.models.is_scan_register(master) and not (self.net(name, "CLK") or "").startswith("spare_")]

    def net(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def forward(self, net):
        """Scan inputs and output ports reached from a net through buffers and inverters."""
        found, frontier, seen = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance == "port":
                    found.append(("port", pin))
                elif instance == "assign":
                    frontier.append(pin)
                else:
                    master = self.instances[instance][0]
                    if pin == "SI" and self.models.is_scan_register(master):
                        found.append(("register", instance))
                    else:
                        single = self.models.single_input(master)
                        if single and single[0] == pin:
                            output = self.net(instance, single[1])
                            if output:
                                frontier.append(output)
        return found

    def backward(self, net):
        """The register or port behind a net, through buffers and inverters."""
        for _ in range(256):
            driver = self.driver.get(net)
            if driver is None:
                return ("open", net)
            instance, pin = driver
            if instance == "port":
                return ("port", pin)
            if instance == "assign":
                net = pin
                continue
            master = self.instances[instance][0]
            if self.models.is_scan_register(master):
                return ("register", instance)
            single = self.models.single_input(master)
            if not single:
                return ("logic", instance)
            net = self.net(instance, single[0])
            if net is None:
                return ("open", instance)
        return ("loop", net)

    def chain(self, scan_in, scan_out):
        """Registers from a scan input to a scan output, in shift order."""
        order, net = [], scan_in
        limit = len(self.instances)
        while len(order) <= limit:
            reached = self.forward(net)
            registers = [name for kind, name in reached if kind == "register"]
            if len(registers) > 1:
                raise NetlistError(f"chain at {scan_in} forks after {order[-1] if order else 'its input'}")
            if not registers:
                ends = [name for kind, name in reached if kind == "port"]
                if scan_out not in ends:
                    raise NetlistError(f"chain at {scan_in} stops after {len(order)} registers, short of {scan_out}")
                return order
            order.append(registers[0])
            output = self.net(registers[0], "QN") or self.net(registers[0], "Q")
            if output is None:
                raise NetlistError(f"{registers[0]} has no scan output net")
            net = output
        raise NetlistError(f"chain at {scan_in} loops")

    def reconnect(self, instance, pin, net):
        """Netlist text with one pin of one instance moved to another net."""
        master, _ = self.instances[instance]
        name = instance if re.fullmatch(r"[A-Za-z_][\w$]*", instance) else "\\" + instance
        found = re.search(rf"\b{re.escape(master)}\s+{re.escape(name)}(?=[\s(])", self.text)
        if not found:
            raise NetlistError(f"instance {instance} not found in the text")
        start = found.start()
        end = self.text.index(";", start)
        statement = self.text[start:end]
        changed, count = re.subn(rf"(\.{pin}\s*\()((?:[^()]|\\\S+)*)(\))", lambda match: f"{match.group(1)}{net}{match.group(3)}", statement, count=1)
        if count != 1:
            raise NetlistError(f"pin {pin} of {instance} not found")
        return self.text[:start] + changed + self.text[end:]
