#!/usr/bin/env python3
# ------------------------------------------------------------------
# def_splice.py  Held wiring and spliced nets of a metal change
# ------------------------------------------------------------------
"""Usage:
    def_splice.py hold --def START --patch PATCH --lef LEF... [--top-layer M3] -o SCRATCH
    def_splice.py splice --def START --routed ROUTED --patch PATCH --lef LEF... [--top-layer M3] -o PATCHED

hold writes the DEF of the scratch session and, beside it, SCRATCH.json with the
wire that each changed net gives up and the net that joins its new pins. splice
reads that file again.
"""

import argparse
import collections
import json
import math
import re
import sys

ROUTE_KEYWORDS = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
PINS_PER_LINE = 7


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------
# Technology and cells
# ------------------------------------------------------------------

class Tech:
    """Routing layers, via shapes and cell pin shapes from LEF, in DEF units."""

    def __init__(self, lef_paths, units):
        self.units = units
        self.order = {}
        self.width = {}
        self.vias = {}
        self.masters = {}
        for path in lef_paths:
            self.read(path)

    def dbu(self, value):
        return round(float(value) * self.units)

    def read(self, path):
        layer = kind = via = master = pin = None
        port_layer = None
        in_obs = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words or words[0].startswith("#"):
                    continue
                key = words[0]
                if master is not None:
                    if key == "END" and len(words) > 1 and words[1] == master:
                        master = None
                    elif key == "SIZE":
                        self.masters[master]["size"] = (self.dbu(words[1]), self.dbu(words[3]))
                    elif key == "PIN":
                        pin = words[1]
                        self.masters[master]["pins"][pin] = []
                    elif key == "OBS":
                        in_obs, pin = True, None
                    elif key == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                    elif key == "END" and in_obs and len(words) == 1:
                        in_obs = False
                    elif key == "LAYER":
                        port_layer = words[1]
                    elif key == "RECT" and pin is not None and not in_obs:
                        self.masters[master]["pins"][pin].append(
                            (port_layer, tuple(self.dbu(value) for value in words[1:5])))
                    continue
                if via is not None:
                    if key == "END" and len(words) > 1 and words[1] == via:
                        via = None
                    elif key == "LAYER":
                        port_layer = words[1]
                    elif key == "RECT":
                        self.vias[via].append((port_layer, tuple(self.dbu(value) for value in words[1:5])))
                    continue
                if key == "MACRO":
                    master = words[1]
                    self.masters[master] = {"size": (0, 0), "pins": {}}
                elif key == "VIA" and len(words) > 1:
                    via = words[1]
                    self.vias[via] = []
                elif key == "LAYER" and len(words) > 1:
                    layer, kind = words[1], None
                elif key == "TYPE" and layer is not None:
                    kind = words[1]
                    if kind == "ROUTING":
                        self.order[layer] = len(self.order) + 1
                elif key == "WIDTH" and kind == "ROUTING" and layer not in self.width:
                    self.width[layer] = self.dbu(words[1])
                elif key == "END" and len(words) > 1 and words[1] == layer:
                    layer = kind = None

    def add_def_vias(self, lines):
        for line in lines:
            match = re.match(r"\s*- (\S+) (.*)", line)
            if not match:
                continue
            rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))
            if rects:
                self.vias[match.group(1)] = [(layer, tuple(int(value) for value in box)) for layer, *box in rects]
                continue
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
            if layers:
                self.vias[match.group(1)] = [(name, None) for name in layers.groups()]

    def level(self, layer):
        if layer not in self.order:
            raise DefError(f"unknown routing layer {layer}")
        return self.order[layer]

    def via_metals(self, via):
        if via not in self.vias:
            raise DefError(f"unknown via {via}")
        return sorted({layer for layer, _ in self.vias[via] if layer in self.order}, key=self.level)

    def pin_shapes(self, master, pin, place):
        """Metal shapes of a placed cell's pin; place is (x, y, orientation)."""
        if master not in self.masters or pin not in self.masters[master]["pins"]:
            raise DefError(f"no LEF pin {master}/{pin}")
        width, height = self.masters[master]["size"]
        x, y, orientation = place
        shapes = []
        for layer, (x1, y1, x2, y2) in self.masters[master]["pins"][pin]:
            if orientation == "N":
                box = (x1, y1, x2, y2)
            elif orientation == "S":
                box = (width - x2, height - y2, width - x1, height - y1)
            elif orientation == "FN":
                box = (width - x2, y1, width - x1, y2)
            elif orientation == "FS":
                box = (x1, height - y2, x2, height - y1)
            else:
                raise DefError(f"orientation {orientation} is not read")
            shapes.append((layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
        return shapes


# ------------------------------------------------------------------
# Wiring statements
# ------------------------------------------------------------------

class Statement:
    """One path of regular wiring: a layer, points, and a via or a patch at the end."""

    def __init__(self, text):
        self.text = text
        tokens = text.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            raise DefError("empty wiring statement")
        self.layer = tokens[0]
        self.taper = False
        self.points = []
        self.via = None
        self.rect = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "TAPER":
                self.taper = True
                index += 1
            elif token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if len(values) not in (2, 3):
                    raise DefError(f"unreadable point in '{text}'")
                last = self.points[-1] if self.points else None
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) == 3 else None
                self.points.append((x, y, ext))
                index = end + 1
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise DefError(f"unreadable patch in '{text}'")
                self.rect = tuple(int(value) for value in tokens[index + 2:index + 6])
                index += 7
            elif re.fullmatch(r"[A-Za-z_]\w*", token) and self.via is None and self.points:
                self.via = token
                index += 1
            else:
                raise DefError(f"unsupported wiring '{token}' in '{text}'")
        if not self.points:
            raise DefError(f"wiring without a point: '{text}'")

    def masks(self, tech):
        """Mask layers that the path draws: its metal, or the cut of its via."""
        found = set()
        if len(self.points) > 1 or self.rect is not None:
            found.add(self.layer)
        if self.via is not None:
            found.add(f"V{tech.level(tech.via_metals(self.via)[0])}")
        return found

    def terminals(self, tech):
        """(layer, point) where the path can join others: its ends, and its via on both metals."""
        found = [(self.layer, (x, y)) for x, y, _ in self.points]
        if self.via is not None:
            x, y, _ = self.points[-1]
            found += [(layer, (x, y)) for layer in tech.via_metals(self.via)]
        return found

    def spans(self):
        return [(self.layer, (a[0], a[1]), (b[0], b[1])) for a, b in zip(self.points, self.points[1:])]

    def length(self):
        return sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(self.points, self.points[1:]))

    def segments(self, width):
        """Boxes and flush end points of the wire pieces."""
        pieces = []
        half = width // 2
        for (x1, y1, e1), (x2, y2, e2) in zip(self.points, self.points[1:]):
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            if y1 == y2 and x1 != x2:
                step = 1 if x2 > x1 else -1
                start, end = (x1 - step * e1, y1), (x2 + step * e2, y2)
            elif x1 == x2 and y1 != y2:
                step = 1 if y2 > y1 else -1
                start, end = (x1, y1 - step * e1), (x2, y2 + step * e2)
            elif x1 == x2 and y1 == y2:
                start, end = (x1 - e1, y1), (x2 + e2, y2)
            else:
                raise DefError(f"diagonal wire in '{self.text}'")
            if start[1] == end[1]:
                box = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
            else:
                box = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
            pieces.append((start, end, box))
        return pieces

    def special(self, width):
        """The same shapes as special wiring, whose ends are flush."""
        parts = [f"{self.layer} {width} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )"
                 for start, end, _ in self.segments(width)]
        x, y, _ = self.points[-1]
        if self.via is not None:
            parts.append(f"{self.layer} 0 ( {x} {y} ) {self.via}")
        rects = []
        if self.rect is not None:
            dx1, dy1, dx2, dy2 = self.rect
            rects.append(f"+ RECT {self.layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
        return parts, rects


# ------------------------------------------------------------------
# DEF file
# ------------------------------------------------------------------

class NetEntry:
    def __init__(self, lines):
        self.lines = lines
        first = lines[0].split()
        if first[0] != "-":
            raise DefError(f"net entry begins with '{lines[0].strip()}'")
        self.raw_name = first[1]
        self.name = unescape(first[1])
        self.header = []
        self.statements = []
        in_wiring = False
        for line in lines:
            text = line.strip()
            if text.startswith(ROUTE_KEYWORDS) or (in_wiring and text.startswith("NEW ")):
                in_wiring = True
                if not text.startswith(("+ ROUTED", "NEW ")):
                    raise DefError(f"{self.name}: only ROUTED wiring is read")
                body = text[len("+ ROUTED"):] if text.startswith("+ ROUTED") else text[len("NEW"):]
                body = body.strip()
                if body.endswith(";"):
                    body = body[:-1].strip()
                self.statements.append(Statement(body))
            elif in_wiring:
                raise DefError(f"{self.name}: text after the wiring: '{text}'")
            else:
                self.header.append(line)
        header = " ".join(line.strip() for line in self.header)
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        self.ndr = match.group(1) if match else None
        match = re.search(r"\+ USE (\S+)", header)
        self.use = match.group(1).rstrip(";") if match else "SIGNAL"
        connections = re.split(r"\s\+\s", header, maxsplit=1)[0]
        self.raw_pins = re.findall(r"\( (\S+) (\S+) \)", connections)
        self.pins = [(unescape(inst), pin) for inst, pin in self.raw_pins]

    def header_lines(self, closed):
        """The header as written, ending with ';' when no wiring follows."""
        lines = list(self.header)
        last = lines[-1].rstrip("\n").rstrip()
        if closed and not last.endswith(";"):
            lines[-1] = last + " ;\n"
        elif not closed and last.endswith(";"):
            lines[-1] = last[:-1].rstrip() + "\n"
        return lines


def header(raw_name, raw_pins, use, closed):
    """Header lines of a net entry with the pins given."""
    chunks = [" ".join(f"( {inst} {pin} )" for inst, pin in raw_pins[start:start + PINS_PER_LINE])
              for start in range(0, len(raw_pins), PINS_PER_LINE)] or [""]
    lines = [f"    - {raw_name} {chunks[0]}".rstrip()] + [f"      {chunk}" for chunk in chunks[1:]]
    lines[-1] += f" + USE {use}" + (" ;" if closed else "")
    return [line + "\n" for line in lines]


def wiring_lines(statements):
    lines = []
    for index, statement in enumerate(statements):
        keyword = "+ ROUTED" if index == 0 else "NEW"
        end = " ;" if index == len(statements) - 1 else ""
        lines.append(f"      {keyword} {statement.text}{end}\n")
    return lines


class DefFile:
    """The lines of a DEF, with the entries of NETS and the bounds of its sections."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.lines = handle.readlines()
        self.sections = {}
        for index, line in enumerate(self.lines):
            match = re.match(r"^(\w+) (\d+) ;", line)
            if match and match.group(1) in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES",
                                            "BLOCKAGES"):
                self.sections[match.group(1)] = [index, None]
            match = re.match(r"^END (\w+)", line)
            if match and match.group(1) in self.sections:
                self.sections[match.group(1)][1] = index
        for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
            if name not in self.sections or self.sections[name][1] is None:
                raise DefError(f"{path}: no {name} section")
        head = "".join(self.lines[:50])
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", head, re.M)
        self.units = int(units.group(1)) if units else 1000
        self.nets = {}
        self.order = []
        start, end = self.sections["NETS"]
        entry = []
        for line in self.lines[start + 1:end]:
            if re.match(r"^\s*- ", line) and entry:
                raise DefError(f"{path}: net entry not closed before '{line.strip()}'")
            entry.append(line)
            if line.rstrip().endswith(";"):
                net = NetEntry(entry)
                if net.name in self.nets:
                    raise DefError(f"{path}: net {net.name} appears twice")
                self.nets[net.name] = net
                self.order.append(net.name)
                entry = []
        if entry:
            raise DefError(f"{path}: last net entry not closed")
        self.placed = {}
        self.raw_names = {}
        text = "".join(self.section_lines("COMPONENTS"))
        for item in text.split(";"):
            match = re.match(r"\s*- (\S+) (\S+)(.*)", item, re.S)
            if not match:
                continue
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
            name = unescape(match.group(1))
            self.raw_names[name] = match.group(1)
            if place:
                self.placed[name] = (match.group(2), (int(place.group(1)), int(place.group(2)), place.group(3)))

    def section_lines(self, name):
        if name not in self.sections:
            return []
        start, end = self.sections[name]
        return self.lines[start + 1:end]

    def ndr_widths(self):
        widths = {}
        rule = None
        for line in self.section_lines("NONDEFAULTRULES"):
            match = re.match(r"\s*- (\S+)", line)
            if match:
                rule = match.group(1)
                widths[rule] = {}
            match = re.match(r"\s*\+ LAYER (\S+) WIDTH (\d+)", line)
            if match and rule:
                widths[rule][match.group(1)] = int(match.group(2))
        return widths


def read_tech(lefs, layout):
    tech = Tech(lefs, layout.units)
    tech.add_def_vias(layout.section_lines("VIAS"))
    return tech


def read_patch(path):
    with open(path) as handle:
        patch = json.load(handle)
    for key in ("changed_nets", "new_nets", "connections"):
        if key not in patch:
            raise DefError(f"{path}: no '{key}'")
    return patch


# ------------------------------------------------------------------
# Pins that a change moves
# ------------------------------------------------------------------

def pin_moves(patch):
    """Pins that each net gives up and takes on, in the order of the patch."""
    lost = collections.defaultdict(list)
    gained = collections.defaultdict(list)
    for item in patch["connections"]:
        pin = (item["instance"], item["pin"])
        if item["from"] is not None:
            lost[item["from"]].append(pin)
        gained[item["to"]].append(pin)
    return lost, gained


def pin_box(tech, layout, pin):
    if pin[0] not in layout.placed:
        raise DefError(f"{pin[0]} is not placed")
    master, place = layout.placed[pin[0]]
    return tech.pin_shapes(master, pin[1], place)


def pruned(net, tech, layout, lost, allowed):
    """Indexes of the paths that served only the pins a net gives up.

    Every path on a lost pin goes, and then every path that joins nothing but
    what stays joined without it, as long as it lies on the masks that the change
    may redo and touches no kept pin or wire on the other masks. Wire on the other
    masks stays, even where it then ends open."""
    terminals = [statement.terminals(tech) for statement in net.statements]
    spans = [statement.spans() for statement in net.statements]
    kept_shapes = [shape for pin in net.pins if pin not in lost for shape in pin_box(tech, layout, pin)]
    lost_shapes = [shape for pin in lost for shape in pin_box(tech, layout, pin)]

    def on_pin(index, shapes):
        return any(layer == pin_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                   for layer, (x, y) in terminals[index] for pin_layer, box in shapes)

    def joins(first, second):
        for one, other in ((first, second), (second, first)):
            for layer, point in terminals[one]:
                if (layer, point) in terminals[other]:
                    return True
                for span_layer, (x1, y1), (x2, y2) in spans[other]:
                    if span_layer == layer and min(x1, x2) <= point[0] <= max(x1, x2) \
                            and min(y1, y2) <= point[1] <= max(y1, y2):
                        return True
        return False

    count = len(terminals)
    neighbours = [set() for _ in range(count)]
    for first in range(count):
        for second in range(first + 1, count):
            if joins(first, second):
                neighbours[first].add(second)
                neighbours[second].add(first)
    patch = [len(statement.points) == 1 and statement.rect is not None and statement.via is None
             for statement in net.statements]
    free = [statement.masks(tech) <= allowed for statement in net.statements]
    held = [on_pin(index, kept_shapes) or not free[index]
            or any(not free[other] for other in neighbours[index]) for index in range(count)]

    removed = set()
    pending = []
    for index in range(count):
        if on_pin(index, lost_shapes):
            if on_pin(index, kept_shapes) or not free[index]:
                raise DefError(f"{net.name}: path '{net.statements[index].text}' on a lost pin can't go")
            removed.add(index)
            pending.extend(neighbours[index])

    def joined_without(index, ends):
        if len(ends) <= 1:
            return True
        first = next(iter(ends))
        seen, stack = {first}, [first]
        while stack:
            for other in neighbours[stack.pop()]:
                if other != index and other not in removed and other not in seen:
                    seen.add(other)
                    stack.append(other)
        return ends <= seen

    while pending:
        index = pending.pop()
        if index in removed or held[index] or patch[index]:
            continue
        ends = {other for other in neighbours[index] - removed if not patch[other]}
        if joined_without(index, ends):
            removed.add(index)
            pending.extend(neighbours[index] - removed)
    for index in range(count):
        if patch[index] and free[index] and index not in removed and \
                all(other in removed for other in neighbours[index] if not patch[other]):
            removed.add(index)
    return sorted(removed)


def anchor_path(statements, tech, layout, pins, allowed):
    """The wire of the net, on a mask that the change may redo, nearest the new pins."""
    boxes = [box for pin in pins for _, box in pin_box(tech, layout, pin)]
    centre = (sum(b[0] + b[2] for b in boxes) / (2 * len(boxes)), sum(b[1] + b[3] for b in boxes) / (2 * len(boxes)))
    choices = []
    for statement in statements:
        if len(statement.points) != 2 or statement.via or statement.rect or statement.layer not in allowed:
            continue
        (_, _, box), = statement.segments(tech.width[statement.layer])
        dx = max(box[0] - centre[0], 0, centre[0] - box[2])
        dy = max(box[1] - centre[1], 0, centre[1] - box[3])
        choices.append((math.hypot(dx, dy), statement.text, statement))
    return min(choices)[2] if choices else None


# ------------------------------------------------------------------
# Scratch session
# ------------------------------------------------------------------

def special_entry(net, statements, tech, ndr):
    paths, rects = [], []
    for statement in statements:
        width = tech.width[statement.layer]
        if net.ndr and not statement.taper:
            width = ndr.get(net.ndr, {}).get(statement.layer, width)
        more_paths, more_rects = statement.special(width)
        paths += more_paths
        rects += more_rects
    body = [f"    - {net.raw_name} + USE {net.use}\n"]
    body += [f"      {'+ ROUTED' if index == 0 else 'NEW'} {path}\n" for index, path in enumerate(paths)]
    body += [f"      {rect}\n" for rect in rects]
    body[-1] = body[-1].rstrip("\n") + " ;\n"
    return body


def raw_pin(layout, pin):
    return (layout.raw_names.get(pin[0], pin[0]), pin[1])


def hold(layout, tech, patch, allowed, out):
    """Writes the scratch DEF, with every connection of the patch made. Every
    existing net is held as special wiring, a changed net without the paths that
    served its lost pins. The new nets are open, and so is one joining net for
    each changed net that takes on pins. That net holds the new pins and, as a
    block pin, the piece of the old wire nearest them, which is left out of the
    held wiring. Its route becomes the changed net's new wire."""
    ndr = layout.ndr_widths()
    lost, gained = pin_moves(patch)
    changed = set(patch["changed_nets"])
    missing = sorted(name for name in changed if name not in layout.nets)
    if missing:
        raise DefError(f"changed nets not in {layout.path}: {', '.join(missing[:5])}")

    scratch = {"nets": {}}
    special_entries, net_lines, open_entries = [], [], []
    removed_paths = joins = 0
    anchor_pins = []
    for name in layout.order:
        net = layout.nets[name]
        statements = net.statements
        pins = net.pins
        if name in changed:
            drop = pruned(net, tech, layout, set(lost[name]), allowed)
            statements = [statement for index, statement in enumerate(statements) if index not in drop]
            pins = [pin for pin in pins if pin not in lost[name]]
            record = {"pruned": drop}
            removed_paths += len(drop)
            if gained[name]:
                anchor = anchor_path(statements, tech, layout, gained[name], allowed)
                if anchor is None:
                    raise DefError(f"{name} keeps no wire on {' '.join(sorted(allowed))} to join its new pins to")
                index = net.statements.index(anchor)
                statements = [statement for statement in statements if statement is not anchor]
                join = f"metal_join_{joins}"
                joins += 1
                record.update(join=join, anchor=index)
                join_pins = [raw_pin(layout, pin) for pin in gained[name]]
                open_entries.append(header(join, join_pins, "SIGNAL", closed=True))
                (_, _, box), = anchor.segments(tech.width[anchor.layer])
                anchor_pins.append(f"    - {join} + NET {join} + DIRECTION INPUT + USE SIGNAL\n"
                                   f"      + LAYER {anchor.layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )"
                                   f" + FIXED ( 0 0 ) N ;\n")
            scratch["nets"][name] = record
        special_entries.append(special_entry(net, statements, tech, ndr) if statements else
                               [f"    - {net.raw_name} + USE {net.use} ;\n"])
        net_lines += header(net.raw_name, [raw_pin(layout, pin) for pin in pins], net.use, closed=True) \
            if name in changed else net.header_lines(closed=True)

    for name in patch["new_nets"]:
        if name in layout.nets:
            raise DefError(f"new net {name} is already in {layout.path}")
        open_entries.append(header(name, [raw_pin(layout, pin) for pin in gained[name]], "SIGNAL", closed=True))

    pins_start, pins_end = layout.sections["PINS"]
    start, end = layout.sections["SPECIALNETS"]
    nets_start, nets_end = layout.sections["NETS"]
    with open(out, "w") as handle:
        handle.writelines(layout.lines[:pins_start])
        handle.write(f"PINS {int(layout.lines[pins_start].split()[1]) + len(anchor_pins)} ;\n")
        handle.writelines(layout.lines[pins_start + 1:pins_end])
        handle.writelines(anchor_pins)
        handle.writelines(layout.lines[pins_end:start])
        handle.write(f"SPECIALNETS {int(layout.lines[start].split()[1]) + len(special_entries)} ;\n")
        handle.writelines(layout.lines[start + 1:end])
        for body in special_entries:
            handle.writelines(body)
        handle.writelines(layout.lines[end:nets_start])
        handle.write(f"NETS {len(layout.order) + len(open_entries)} ;\n")
        handle.writelines(net_lines)
        for body in open_entries:
            handle.writelines(body)
        handle.writelines(layout.lines[nets_end:])
    with open(out + ".json", "w") as handle:
        json.dump(scratch, handle, indent=2)
        handle.write("\n")
    joins = sum(1 for item in scratch["nets"].values() if "join" in item)
    print(f"held {len(layout.order)} nets as special wiring; {removed_paths} paths of {len(changed)} changed "
          f"nets served lost pins; {joins} joining and {len(patch['new_nets'])} new nets to route")


# ------------------------------------------------------------------
# Splice of the routed nets into the start
# ------------------------------------------------------------------

def wiring_change(before, after, tech):
    """Mask layers on which the paths of a net differ, with the counts removed and added."""
    old = collections.Counter(statement.text for statement in before)
    new = collections.Counter(statement.text for statement in after)
    by_text = {statement.text: statement for statement in list(before) + list(after)}
    change = collections.defaultdict(lambda: [0, 0])
    for text, count in (old - new).items():
        for mask in by_text[text].masks(tech):
            change[mask][0] += count
    for text, count in (new - old).items():
        for mask in by_text[text].masks(tech):
            change[mask][1] += count
    return dict(change)


def split_at_joins(statements, joins, tech):
    """The old wires of a net, each straight piece cut where a new branch ends on
    it, so that every join is a point of both paths. The shapes stay the same."""
    points = set()
    for statement in joins:
        points.update(statement.terminals(tech))
    result = []
    for statement in statements:
        if len(statement.points) != 2 or statement.taper or statement.rect is not None:
            result.append(statement)
            continue
        (x1, y1, e1), (x2, y2, e2) = statement.points
        inside = sorted({point for layer, point in points if layer == statement.layer
                         and (x1 == x2 == point[0] and min(y1, y2) < point[1] < max(y1, y2)
                              or y1 == y2 == point[1] and min(x1, x2) < point[0] < max(x1, x2))},
                        key=lambda point: abs(point[0] - x1) + abs(point[1] - y1))
        if not inside:
            result.append(statement)
            continue
        ends = [(x1, y1, e1)] + [(x, y, None) for x, y in inside] + [(x2, y2, e2)]
        for index, (start, end) in enumerate(zip(ends, ends[1:])):
            text = f"{statement.layer} " + " ".join(
                f"( {x} {y}" + (f" {ext} )" if ext is not None else " )") for x, y, ext in (start, end))
            if statement.via is not None and index == len(ends) - 2:
                text += f" {statement.via}"
            result.append(Statement(text))
    return result


def covered(statement, old):
    """True where a new path repeats old wire: the same via at the same point, or
    a straight piece inside an old one on its line. Extraction takes such a
    repeat for a second, loose piece and cuts the branch behind it off."""
    if any(statement.text == other.text for other in old):
        return True
    if len(statement.points) != 2 or statement.via is not None or statement.rect is not None or statement.taper:
        return False
    (x1, y1, _), (x2, y2, _) = statement.points
    for other in old:
        if other.layer != statement.layer or len(other.points) != 2 or other.taper:
            continue
        (a1, b1, _), (a2, b2, _) = other.points
        if y1 == y2 == b1 == b2 and min(a1, a2) <= min(x1, x2) and max(x1, x2) <= max(a1, a2):
            return True
        if x1 == x2 == a1 == a2 and min(b1, b2) <= min(y1, y2) and max(y1, y2) <= max(b1, b2):
            return True
    return False


def splice(layout, routed, scratch, tech, patch, allowed, out):
    """Writes the start DEF with the connections and wiring of the changed and new
    nets, every other line as it was."""
    lost, gained = pin_moves(patch)
    replaced = {}
    faults = []
    report = []
    for name in patch["changed_nets"] + patch["new_nets"]:
        if name in patch["new_nets"]:
            if name not in routed.nets:
                raise DefError(f"net {name} is not in {routed.path}")
            before, after = [], routed.nets[name].statements
            replaced[name] = routed.nets[name].lines
        else:
            net = layout.nets[name]
            record = scratch["nets"][name]
            before = net.statements
            after = [statement for index, statement in enumerate(before) if index not in record["pruned"]]
            if "join" in record:
                if record["join"] not in routed.nets:
                    raise DefError(f"net {record['join']} is not in {routed.path}")
                joins = routed.nets[record["join"]].statements
                after = split_at_joins(after, joins, tech)
                after += [statement for statement in joins if not covered(statement, after)]
            pins = [raw_pin(layout, pin) for pin in net.pins if pin not in lost[name]]
            pins += [raw_pin(layout, pin) for pin in gained[name]]
            replaced[name] = header(net.raw_name, pins, net.use, closed=not after) + wiring_lines(after)
        change = wiring_change(before, after, tech)
        outside = sorted(mask for mask in change if mask not in allowed)
        if outside:
            faults.append(f"{name} on {' '.join(outside)}")
        if not after and name in patch["new_nets"]:
            faults.append(f"{name} has no wiring")
        report.append((name, change))
    for name, change in report:
        summary = " ".join(f"{mask} -{removed} +{added}" for mask, (removed, added) in
                           sorted(change.items(), key=lambda item: (item[0][0], int(item[0][1:]))))
        print(f"{name:32s} {summary}")
    if faults:
        raise DefError("wiring changed outside " + " ".join(sorted(allowed)) + ": " + "; ".join(faults))

    nets_start, nets_end = layout.sections["NETS"]
    with open(out, "w") as handle:
        handle.writelines(layout.lines[:nets_start])
        handle.write(f"NETS {len(layout.order) + len(patch['new_nets'])} ;\n")
        for name in layout.order:
            handle.writelines(replaced.get(name, layout.nets[name].lines))
        for name in patch["new_nets"]:
            handle.writelines(replaced[name])
        handle.writelines(layout.lines[nets_end:])
    print(f"spliced {len(patch['changed_nets'])} changed and {len(patch['new_nets'])} new nets into {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("step", choices=("hold", "splice"))
    parser.add_argument("--def", dest="start", required=True)
    parser.add_argument("--routed")
    parser.add_argument("--scratch", help="the scratch DEF of hold, for splice")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells")
    parser.add_argument("--top-layer", default="M3", help="highest metal that new wire may take")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    try:
        layout = DefFile(args.start)
        tech = read_tech(args.lef, layout)
        patch = read_patch(args.patch)
        top = tech.level(args.top_layer)
        allowed = {f"M{level}" for level in range(2, top + 1)} | {f"V{level}" for level in range(1, top)}
        if args.step == "hold":
            hold(layout, tech, patch, allowed, args.out)
        else:
            if not args.routed or not args.scratch:
                parser.error("splice needs --routed and --scratch")
            with open(args.scratch + ".json") as handle:
                scratch = json.load(handle)
            splice(layout, DefFile(args.routed), scratch, tech, patch, allowed, args.out)
    except DefError as error:
        sys.exit(f"def_splice.py: {error}")


if __name__ == "__main__":
    main()
