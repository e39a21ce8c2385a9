#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py  Floorplan, pin, grid and scan targets
# ------------------------------------------------------------------
"""Holds a placed or routed DEF and the flow settings to the floorplan and scan targets.

    check_floorplan.py --config CONFIG --floorplan DEF --placed DEF --lef LEF... [--revision REVISION]
    check_floorplan.py --move-pin PORT SIDE IN_DEF OUT_DEF
    check_floorplan.py --resize-core X0 Y0 X1 Y1 IN_CONFIG OUT_CONFIG
    check_floorplan.py --drop-spares CLUSTER IN_DEF OUT_DEF

The pin sides are those of the base revision unless --revision eco or eco-metal
is given, in which the weight stream leaves on the east edge, north of weight
bank W3. In the metal-only revisions, spares may be reconnected from their ties.
With --revision 256x64 the weight store is eight 256x64 banks, stacked two to a
column. The outline's aspect, the data direction and the pin sides come from the
flow settings, so the tall derivative's settings hold a layout to its 2:3 outline,
its row of working banks and its pin sides. The other forms write bad input that the check must refuse: a copy of a DEF with
one pin moved to another edge, a copy of the flow settings with another core
outline, and a copy of a DEF without one spare cluster.
"""

import argparse
import os
import collections
import math
import re
import sys

START_UTILIZATION = 0.47
UTILIZATION_TOLERANCE = 0.005
RATIO_TOLERANCE = 0.005
HALO = 2.0
BANK_PITCH = 35.616
TRACK_PITCH = 0.048
CORNER_REACH = 5.0
MESH_WIDTH = 2.0
MESH_PITCH = 10.0
CHAIN_COUNT = 16
FAB_CHAIN = 15
ASYNC_PORTS = {"core_rst_n"}
CONE_DEPTH = 4

# Expected orientation of each macro, in DEF terms (N is R0, FN is MY).
MACRO_ROLES = [
    (r"u_wset_a[./]u_bank(\d)[./].*u_mem$", "fakeregfile_128x64", "FN", "set A"),
    (r"u_wset_b[./]u_bank(\d)[./].*u_mem$", "fakeregfile_128x64", "N", "set B"),
    (r"u_wstore[./]u_bank([02])[./].*u_mem$", "fakeram_256x128", "FN", "weights"),
    (r"u_wstore[./]u_bank([13])[./].*u_mem$", "fakeram_256x128", "N", "weights"),
    (r"u_fbbank[./].*u_mem$", "fakeram7_256x32", "FN", "feedback"),
]
PIN_GROUPS = [
    ("PINS_STREAMS", r"s_(fwd|fb)_"),
    ("PINS_WEIGHTS", r"m_wt_"),
    ("PINS_CONTROL", r"ahb_|fab_clk$|fab_rst_n$|scan_"),
]
CORNER_PINS = (r"core_clk$|core_rst_n$", "bottom", "corner")
ECO_WEIGHT_PINS = (r"m_wt_", "right", "north of W3")
W3 = (r"u_wstore[./]u_bank3[./].*u_mem$", "fakeram_256x128")

# The 256x64 derivative stacks the two banks of each bank pair in one column, the
# even bank on the south edge and the odd one a stack pitch (42 um and the halo, on
# the track pitch) above it.
DERIVATIVE_ROLES = [role for role in MACRO_ROLES if role[3] != "weights"] + [
    (r"u_wstore[./]u_bank([0145])[./].*u_mem$", "fakeram_256x64", "FN", "weights"),
    (r"u_wstore[./]u_bank([2367])[./].*u_mem$", "fakeram_256x64", "N", "weights"),
]
STACK_PITCH = 44.016

# The tall derivative stands its eight working banks in one row of facing pairs,
# A0 (MY) and A1 (R0) to B2 (MY) and B3 (R0), its weight banks on the north edge
# flipped about the x axis (R180 and MX), and F in W0's column below it.
TALL_ROLES = [
    (r"u_wset_a[./]u_bank([02])[./].*u_mem$", "fakeregfile_128x64", "FN", "set A"),
    (r"u_wset_a[./]u_bank([13])[./].*u_mem$", "fakeregfile_128x64", "N", "set A"),
    (r"u_wset_b[./]u_bank([02])[./].*u_mem$", "fakeregfile_128x64", "FN", "set B"),
    (r"u_wset_b[./]u_bank([13])[./].*u_mem$", "fakeregfile_128x64", "N", "set B"),
    (r"u_wstore[./]u_bank([02])[./].*u_mem$", "fakeram_256x128", "S", "weights"),
    (r"u_wstore[./]u_bank([13])[./].*u_mem$", "fakeram_256x128", "FS", "weights"),
    (r"u_fbbank[./].*u_mem$", "fakeram7_256x32", "FN", "feedback"),
]
HORIZONTAL_FLIPS = {"FN", "S"}


# ------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in re.split(r";\s*\n", match.group(1)) if part.strip().startswith("-")]


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.text = text
        self.unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [value / self.unit for value in die]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
            x, y, count, step = (int(value) for value in match.groups())
            self.rows.append((x / self.unit, y / self.unit, (x + count * step) / self.unit))
        self.components = {}
        for item in statements(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
            name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            halo = re.search(r"\+ HALO (?:SOFT )?(\d+) (\d+) (\d+) (\d+)", rest)
            self.components[name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.unit if place else None,
                "y": int(place.group(3)) / self.unit if place else None,
                "orient": place.group(4) if place else None,
                "halo": [int(value) / self.unit for value in halo.groups()] if halo else None,
            }
        self.pins = {}
        for item in statements(text, "PINS"):
            name = unescape(item.split()[1])
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
            layer = re.search(r"\+ LAYER (\S+)", item)
            special = "+ SPECIAL" in item
            self.pins[name] = {
                "x": int(place.group(2)) / self.unit if place else None,
                "y": int(place.group(3)) / self.unit if place else None,
                "layer": layer.group(1) if layer else None,
                "special": special,
            }
        self.blockages = []
        for match in re.finditer(r"- PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            box = [int(value) / self.unit for value in match.groups()[1:]]
            self.blockages.append({"soft": "SOFT" in match.group(1), "box": box})
        self.nets = {}
        for item in statements(text, "NETS"):
            name = unescape(item.split()[1])
            connections = re.split(r"\s\+\s", item, maxsplit=1)[0]
            pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
            self.nets[name] = pins
        self.stripes = collections.defaultdict(list)
        for item in statements(text, "SPECIALNETS"):
            net = item.split()[1]
            for layer, width, x1, y1, x2, y2 in re.findall(
                    r"(M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", item):
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                self.stripes[(net, layer)].append(
                    (int(width) / self.unit, int(x1) / self.unit, int(y1) / self.unit, int(x2) / self.unit, int(y2) / self.unit))


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?) ;", body)
            directions = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body))
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1).strip() if kind else "CORE",
                "directions": directions,
            }
    return masters


# A variant's settings include the block's from the same folder and then override them.
def read_config(path):
    settings = {}
    for line in open(path):
        included = re.match(r"\s*include\s+.*?([\w.]+\.mk)\s*$", line)
        if included:
            settings.update(read_config(os.path.join(os.path.dirname(path), included.group(1))))
            continue
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# ------------------------------------------------------------------
# Findings
# ------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
        self.failures += not passed


def bounding_box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def check_outline(report, placed, core, aspect, planned_die=""):
    try:
        across, up = (float(value) for value in aspect.split(":"))
    except ValueError:
        report.check("outline", False, f"no planned aspect in the settings (FLOORPLAN_ASPECT '{aspect}')")
        return
    target = across / up
    width, height = placed.die[2] - placed.die[0], placed.die[3] - placed.die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    ratios = [width / height, core_width / core_height]
    # The die must also be the one the settings plan, so that a variant is held to its own outline.
    die_planned = [float(value) for value in planned_die.split()] if planned_die else placed.die
    die_matches = len(die_planned) == 4 and all(abs(a - b) < 1e-3 for a, b in zip(placed.die, die_planned))
    report.check("outline", die_matches and all(abs(ratio - target) <= RATIO_TOLERANCE * target for ratio in ratios),
                 f"die {width:.3f} x {height:.3f} um, {ratios[0]:.4f} : 1, core {ratios[1]:.4f} : 1, planned {aspect}"
                 f"{'' if die_matches else f', planned die {planned_die}'}")
    rows = [min(row[0] for row in placed.rows), min(row[1] for row in placed.rows),
            max(row[2] for row in placed.rows), max(row[1] for row in placed.rows) + 0.27]
    inside = rows[0] >= core[0] - 1e-6 and rows[1] >= core[1] - 1e-6 and rows[2] <= core[2] + 1e-6 and rows[3] <= core[3] + 1e-6
    report.check("core", inside, f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, rows inside it")


def utilization(layout, masters, core):
    cells = sum(masters[item["master"]]["width"] * masters[item["master"]]["height"]
                for item in layout.components.values()
                if item["master"] in masters and masters[item["master"]]["class"] != "CORE SPACER")
    return cells / ((core[2] - core[0]) * (core[3] - core[1]))


# A 3:2 core on the site and row grid grows in steps of 2 rows and 15 sites, about
# 0.36 point of utilization at 47%, and the floorplan's repair moves the cell area
# by about 0.1 point more, so half a point either side is allowed.
def check_utilization(report, floorplan, placed, masters, core, target=START_UTILIZATION):
    start = utilization(floorplan, masters, core)
    low, high = target - UTILIZATION_TOLERANCE, target + UTILIZATION_TOLERANCE
    report.check("start utilization", low <= start <= high,
                 f"{100 * start:.2f} % of the core at the floorplan (cells after scan, taps, "
                 f"macros), {100 * low:.1f} % to {100 * high:.1f} %")
    print(f"      placed utilization     {100 * utilization(placed, masters, core):.1f} %")


def macro_roles(placed, table=MACRO_ROLES):
    found = collections.defaultdict(list)
    for name, item in placed.components.items():
        for pattern, master, orient, role in table:
            match = re.search(pattern, name)
            if match and item["master"] == master:
                index = int(match.group(1)) if match.groups() else 0
                found[role].append((index, name, item, orient))
    return found


def check_macros(report, placed, masters, core, derivative=False, flow="west-to-east"):
    macros = {name: item for name, item in placed.components.items()
              if masters.get(item["master"], {}).get("class") == "BLOCK"}
    tall = flow == "south-to-north"
    roles = macro_roles(placed, DERIVATIVE_ROLES if derivative else TALL_ROLES if tall else MACRO_ROLES)
    counts = {role: len(entries) for role, entries in roles.items()}
    weights = 8 if derivative else 4
    report.check("macro count", len(macros) == 9 + weights
                 and counts == {"set A": 4, "set B": 4, "weights": weights, "feedback": 1},
                 f"{len(macros)} macros, by role {counts}")

    wrong = [f"{name} {item['orient']} (want {orient})" for entries in roles.values()
             for _, name, item, orient in entries if item["orient"] != orient]
    wrong += [f"{name} {item['orient']}" for name, item in macros.items() if item["orient"] not in ("N", "FN", "FS", "S")]
    report.check("macro orientation", not wrong, "; ".join(wrong) or "M4 pins horizontal, pin edges as planned")

    loose = [name for name, item in macros.items() if item["status"] not in ("FIXED", "FIRM")]
    outside = [name for name, item in macros.items()
               if not (core[0] - 1e-6 <= bounding_box(item, masters)[0] and bounding_box(item, masters)[2] <= core[2] + 1e-6
                       and core[1] - 1e-6 <= bounding_box(item, masters)[1] and bounding_box(item, masters)[3] <= core[3] + 1e-6)]
    report.check("macro placement", not loose and not outside,
                 f"not fixed: {loose or 'none'}; outside the core: {outside or 'none'}")

    if tall:
        check_tall_arrangement(report, roles, masters, core)
        check_macro_keep_out(report, placed, masters, macros)
        return

    faults = []
    for role in ("set A", "set B"):
        column = sorted(roles.get(role, []))
        xs = {round(item["x"], 3) for _, _, item, _ in column}
        ys = [item["y"] for _, _, item, _ in column]
        steps = [round(later - earlier, 3) for earlier, later in zip(ys, ys[1:])]
        if len(xs) != 1 or any(abs(step - BANK_PITCH) > 0.01 for step in steps):
            faults.append(f"{role} x {sorted(xs)} steps {steps}")
    set_a = min(item["x"] for _, _, item, _ in roles.get("set A", [(0, "", {"x": 0}, "")]))
    set_b = min(item["x"] for _, _, item, _ in roles.get("set B", [(0, "", {"x": 0}, "")]))
    if not set_a < set_b:
        faults.append("set A is not west of set B")
    stacked = {index: item for index, _, item, _ in roles.get("weights", [])}
    for index, name, item, _ in roles.get("weights", []):
        if derivative and index % 2:
            below = stacked.get(index - 1)
            if not below or abs(item["x"] - below["x"]) > 1e-6 or abs(item["y"] - below["y"] - STACK_PITCH) > 1e-6:
                faults.append(f"{name} is not {STACK_PITCH} um above bank {index - 1}")
        elif not 0 <= item["y"] - core[1] < TRACK_PITCH:
            faults.append(f"{name} is off the south edge of the core")
    weight_place = "odd weight banks stacked on the even ones" if derivative else "weights"
    report.check("macro arrangement", not faults,
                 "; ".join(faults) or f"columns at a {BANK_PITCH} um pitch, {weight_place} on the south edge")
    check_macro_keep_out(report, placed, masters, macros)


def check_tall_arrangement(report, roles, masters, core):
    faults = []
    row = sorted(roles.get("set A", [])) + sorted(roles.get("set B", []))
    ys = {round(item["y"], 3) for _, _, item, _ in row}
    xs = [item["x"] for _, _, item, _ in row]
    if len(row) != 8 or len(ys) != 1 or xs != sorted(xs):
        faults.append(f"working banks not in one row A0 to B3 west to east: y {sorted(ys)}")
    weights = {index: item for index, _, item, _ in roles.get("weights", [])}
    for index, item in sorted(weights.items()):
        if not 0 <= core[3] - bounding_box(item, masters)[3] < TRACK_PITCH:
            faults.append(f"weight bank {index} is off the north edge of the core")
    if row and weights and not bounding_box(row[0][2], masters)[3] < min(item["y"] for item in weights.values()):
        faults.append("the working row is not south of the weight banks")
    feedback = [item for _, _, item, _ in roles.get("feedback", [])]
    if feedback and 0 in weights:
        below, above = feedback[0], weights[0]
        if abs(below["x"] - above["x"]) > 1e-6 or not 0 <= above["y"] - bounding_box(below, masters)[3] - HALO < TRACK_PITCH:
            faults.append("F is not directly below W0")
    report.check("macro arrangement", not faults,
                 "; ".join(faults) or "working banks in one row, weights on the north edge, F below W0")


def check_macro_keep_out(report, placed, masters, macros):
    halos = [name for name, item in macros.items() if not item["halo"] or min(item["halo"]) < HALO - 1e-6]
    report.check("macro halos", not halos, f"missing or under {HALO} um: {halos or 'none'}")

    boxes = {name: bounding_box(item, masters) for name, item in macros.items()}
    intruders = [name for name, item in placed.components.items()
                 if name not in macros and item["x"] is not None and item["master"] in masters
                 and any(overlaps(bounding_box(item, masters), grow(box, HALO - 1e-3)) for box in boxes.values())]
    report.check("macro keep-out", not intruders,
                 f"{len(intruders)} cells within {HALO} um of a macro{': ' + ', '.join(intruders[:3]) if intruders else ''}")

    facing = []
    for name, item in macros.items():
        box = boxes[name]
        pins_east = item["orient"] in HORIZONTAL_FLIPS
        front = [box[2], box[1], box[2] + 2 * HALO, box[3]] if pins_east else [box[0] - 2 * HALO, box[1], box[0], box[3]]
        facing += [f"{name} faces {other}" for other, other_box in boxes.items() if other != name and overlaps(front, other_box)]
    report.check("macro pin edges", not facing, "; ".join(facing) or "no macro within two halos of a pin edge")


def check_blockages(report, placed, core):
    soft = [blockage for blockage in placed.blockages if blockage["soft"]]
    inside = all(core[0] <= box["box"][0] and box["box"][2] <= core[2] for box in soft)
    report.check("channel mouths", len(soft) >= 4 and inside, f"{len(soft)} soft placement blockages")


def weight_bank_top(placed, masters):
    """Top edge of W3, the weight bank at the east edge of the core."""
    pattern, master = W3
    found = [item for name, item in placed.components.items() if item["master"] == master and re.search(pattern, name)]
    if len(found) != 1 or found[0]["x"] is None:
        return None
    return bounding_box(found[0], masters)[3]


def pin_sides(settings):
    sides = []
    for key, pattern in PIN_GROUPS:
        words = settings.get(key, "").split()
        if len(words) != 3 or words[0] not in ("left", "right", "bottom", "top"):
            return None
        sides.append((pattern, words[0], (float(words[1]), float(words[2]))))
    return sides + [CORNER_PINS]


def check_pins(report, placed, masters, revision, settings):
    x0, y0, x1, y1 = placed.die
    faults = []
    sides = pin_sides(settings)
    if sides is None:
        report.check("pin sides", False, f"no edge and part in the settings {', '.join(key for key, _ in PIN_GROUPS)}")
        return
    w3_top = None
    if revision == "eco":
        sides = [ECO_WEIGHT_PINS] + [entry for entry in sides if entry[0] != ECO_WEIGHT_PINS[0]]
        w3_top = weight_bank_top(placed, masters)
        if w3_top is None:
            report.check("pin sides", False, f"no single placed {W3[1]} instance matches {W3[0]}, so W3 is not found")
            return
    for name, pin in placed.pins.items():
        if pin["special"]:
            continue
        for pattern, side, part in sides:
            if not re.match(pattern, name):
                continue
            x, y = pin["x"], pin["y"]
            if x is None:
                faults.append(f"{name} unplaced")
                break
            edge = {"left": abs(x - x0), "right": abs(x - x1), "bottom": abs(y - y0), "top": abs(y - y1)}
            along, length = (x - x0, x1 - x0) if side in ("bottom", "top") else (y - y0, y1 - y0)
            if min(edge, key=edge.get) != side or edge[side] > 1.0:
                faults.append(f"{name} at ({x:.2f}, {y:.2f}) is off the {side} edge")
            elif isinstance(part, tuple) and not part[0] * length - 1.0 <= along <= part[1] * length + 1.0:
                faults.append(f"{name} at ({x:.2f}, {y:.2f}) is outside {part[0]:g} to {part[1]:g} of the {side} edge")
            elif part == "corner" and x - x0 > CORNER_REACH:
                faults.append(f"{name} at x {x:.2f} is over {CORNER_REACH} um from the south-west corner")
            elif part == "north of W3" and y <= w3_top:
                faults.append(f"{name} at y {y:.2f} is not north of W3, whose top edge is at {w3_top:.2f}")
            break
        else:
            faults.append(f"{name} has no planned side")
    placement = f"{len(placed.pins)} pins on their edges"
    if w3_top is not None:
        placement += f", weight stream east above W3 ({w3_top:.2f} um)"
    report.check("pin sides", not faults, f"{len(faults)} misplaced: " + "; ".join(faults[:4]) if faults else placement)


def check_layers(report, placed, settings):
    order = [f"M{level}" for level in range(1, 10)]
    top = settings.get("MAX_ROUTING_LAYER", "")
    bottom = settings.get("MIN_ROUTING_LAYER", "")
    high_pins = [name for name, pin in placed.pins.items() if not pin["special"] and pin["layer"]
                 and order.index(pin["layer"]) > order.index("M7")]
    report.check("routing layers", top == "M7" and bottom in ("M1", "M2") and not high_pins,
                 f"signals {bottom} to {top}; signal pins above M7: {high_pins or 'none'}")

    faults = []
    for net in ("VDD", "VSS"):
        for layer, axis in (("M8", 2), ("M9", 1)):
            stripes = placed.stripes.get((net, layer), [])
            centres = sorted({stripe[axis] for stripe in stripes})
            widths = {stripe[0] for stripe in stripes}
            gaps = [later - earlier for earlier, later in zip(centres, centres[1:])]
            if not stripes or min(widths) < MESH_WIDTH - 1e-6 or (gaps and max(gaps) > MESH_PITCH + 1e-6):
                faults.append(f"{net} {layer}: {len(centres)} straps, widths {sorted(widths)}, largest pitch {max(gaps, default=0):.2f}")
    report.check("supply mesh", not faults, "; ".join(faults) or f"M8 and M9 straps of {MESH_WIDTH} um at {MESH_PITCH} um or less per rail")


# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        self.sinks = collections.defaultdict(list)
        self.driver = {}
        for net, pins in layout.nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = net
                if inst == "PIN":
                    if self.direction_of_port(pin) == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.sinks[net].append(("PIN", pin))
                elif self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.sinks[net].append((inst, pin))

    def master(self, inst):
        return self.layout.components[inst]["master"]

    def direction(self, inst, pin):
        return self.masters.get(self.master(inst), {}).get("directions", {}).get(pin, "INPUT")

    def direction_of_port(self, port):
        match = re.search(rf"^\s*- {re.escape(port)} \+ NET \S+.*?\+ DIRECTION (\w+)", self.layout.text, re.M)
        return match.group(1) if match else "INPUT"

    def inputs(self, inst):
        directions = self.masters.get(self.master(inst), {}).get("directions", {})
        return [pin for pin, way in directions.items() if way == "INPUT" and (inst, pin) in self.net_of]

    def outputs(self, inst):
        directions = self.masters.get(self.master(inst), {}).get("directions", {})
        return [pin for pin, way in directions.items() if way == "OUTPUT" and (inst, pin) in self.net_of]

    def is_scan(self, inst):
        return inst != "PIN" and self.master(inst).startswith("SDFH")

    def source(self, net):
        """The port or register behind a net, through clock gates and one-input cells."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return ("open", net)
            inst, pin = driver
            if inst == "PIN":
                return ("port", pin)
            if self.is_scan(inst):
                return ("register", inst)
            if self.master(inst).startswith("ICG"):
                net = self.net_of.get((inst, "CLK"))
                continue
            inputs = self.inputs(inst)
            if len(inputs) != 1:
                return ("logic", inst)
            net = self.net_of[(inst, inputs[0])]
        return ("loop", net)

    def crosses(self, register, domain, depth=CONE_DEPTH):
        """Whether the data cone of a register reaches the other domain or an asynchronous port."""
        nets, seen = [self.net_of.get((register, "D"))], set()
        for _ in range(depth):
            following = []
            for net in nets:
                if net is None or net in seen:
                    continue
                seen.add(net)
                driver = self.driver.get(net)
                if driver is None:
                    continue
                inst, pin = driver
                if inst == "PIN":
                    if pin in ASYNC_PORTS:
                        return True
                elif self.is_scan(inst):
                    if domain.get(inst) != domain[register]:
                        return True
                else:
                    following += [self.net_of[(inst, one)] for one in self.inputs(inst)]
            nets = following
        return False

    def forward(self, net):
        """Scan inputs and ports reached from a net through one-input cells."""
        found, frontier, seen = [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.sinks.get(current, []):
                if inst == "PIN":
                    found.append(("port", pin))
                elif pin == "SI" and self.is_scan(inst):
                    found.append(("register", inst))
                elif not self.is_scan(inst) and len(self.inputs(inst)) == 1:
                    frontier += [self.net_of[(inst, out)] for out in self.outputs(inst)]
        return found


def check_scan(report, placed, masters):
    netlist = Netlist(placed, masters)
    # A spare flop stays out of the chains while its clock pin is on its tie.
    registers = [name for name, item in placed.components.items()
                 if item["master"].startswith("SDFH") and not (netlist.net_of.get((name, "CLK")) or "").startswith("spare_")]
    plain = [name for name, item in placed.components.items() if re.match(r"(DFF|DHL|DLL)", item["master"])]
    domain = {}
    for name in registers:
        kind, root = netlist.source(netlist.net_of.get((name, "CLK")))
        domain[name] = root if kind == "port" else f"{kind} {root}"
    receivers = {name for name in registers if netlist.crosses(name, domain)}

    enables = [name for name in registers if netlist.source(netlist.net_of.get((name, "SE"))) != ("port", "scan_en")]

    chains, faults = {}, []
    for index in range(CHAIN_COUNT):
        start = netlist.net_of.get(("PIN", f"scan_in[{index}]"))
        order, net, ended = [], start, False
        while net is not None and len(order) <= len(registers):
            reached = netlist.forward(net)
            nexts = [inst for kind, inst in reached if kind == "register"]
            if f"scan_out[{index}]" in [pin for kind, pin in reached if kind == "port"] and order:
                ended = True
            if len(nexts) > 1:
                faults.append(f"chain {index} forks after {order[-1] if order else 'its input'}")
                break
            if not nexts:
                break
            order.append(nexts[0])
            net = netlist.net_of.get((nexts[0], "QN"))
        if not ended:
            faults.append(f"chain {index} does not reach scan_out[{index}]")
        chains[index] = order

    chained = collections.Counter(name for order in chains.values() for name in order)
    lengths = [len(chains[index]) for index in range(CHAIN_COUNT)]
    core_lengths = [length for index, length in enumerate(lengths) if index != FAB_CHAIN]
    report.check("scan registers", not plain and not enables,
                 f"{len(registers)} scan flip-flops; plain {len(plain)}; scan enable not from scan_en: {len(enables)}")
    report.check("scan chains", not faults and len(chained) == len(registers) and max(chained.values(), default=1) == 1,
                 "; ".join(faults[:3]) or f"{CHAIN_COUNT} chains hold all {len(registers)} registers once")
    report.check("scan balance", core_lengths and max(core_lengths) - min(core_lengths) <= 1,
                 f"core chains {min(core_lengths, default=0)} to {max(core_lengths, default=0)}, chain {FAB_CHAIN} {lengths[FAB_CHAIN]}")

    mixed = [f"chain {index}: {sorted({domain[name] for name in order})}" for index, order in chains.items()
             if len({domain[name] for name in order}) > 1]
    fab_registers = {name for name in registers if domain[name] == "fab_clk"}
    wrong_home = [index for index, order in chains.items()
                  if order and (index == FAB_CHAIN) != (domain[order[0]] == "fab_clk")]
    report.check("scan domains", not mixed and not wrong_home and set(chains[FAB_CHAIN]) == fab_registers,
                 "; ".join(mixed[:2]) or f"chain {FAB_CHAIN} holds the {len(fab_registers)} fab_clk registers, the others core_clk")
    bad_ends = [f"chain {index} ends on {order[-1]}" for index, order in chains.items() if order and order[-1] in receivers]
    report.check("scan chain ends", not bad_ends,
                 "; ".join(bad_ends) or f"none of {len(receivers)} registers with data from the other domain ends a chain")


# ------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------

GRID_SPARES = collections.Counter({"NAND2x1": 1, "NAND3x1": 1, "NOR2x1": 1, "NOR3x1": 1, "AOI21x1": 1, "OAI21x1": 1,
                                   "AOI22x1": 1, "XNOR2x1": 1, "INVx1": 1, "INVx3": 1, "BUFx2": 1, "BUFx4": 1,
                                   "TIELOx1": 1})
CONTROL_SPARES = GRID_SPARES + collections.Counter({"NAND2x1": 1, "NOR2x1": 1, "OAI22x1": 1, "XOR2x1": 1, "INVx1": 2,
                                                    "TIEHIx1": 1, "SDFHx1": 2, "TIELOx1": 1})
CONTROL_CLUSTERS = ("seq", "regs", "cdc", "framer", "wout")
SPARE_REACH = 25.0


def check_spares(report, placed, masters, changed):
    clusters = collections.defaultdict(list)
    for name, item in placed.components.items():
        match = re.match(r"spare_(g\d\d_\d|gap\d+|[a-z]+)_", name)
        if match:
            clusters[match.group(1)].append(name)

    faults = []
    for cluster in CONTROL_CLUSTERS:
        if cluster not in clusters:
            faults.append(f"control cluster {cluster} missing")
    for cluster, names in sorted(clusters.items()):
        kinds = collections.Counter(re.sub(r"_ASAP7_75t_L$", "", placed.components[name]["master"]) for name in names)
        planned = CONTROL_SPARES if cluster in CONTROL_CLUSTERS else GRID_SPARES
        if kinds != planned:
            faults.append(f"cluster {cluster} holds {dict(kinds - planned)} more and {dict(planned - kinds)} less")
        tie = f"spare_{cluster}_tie"
        tied = {inst for net in (tie, f"spare_{cluster}_flop_tie") for inst, _ in placed.nets.get(net, []) if inst != "PIN"}
        loose = [name for name in names if not name.endswith("_tielo") and not name.startswith(f"spare_{cluster}_tiehi")
                 and name not in tied]
        if loose and not changed:
            faults.append(f"cluster {cluster}: {len(loose)} spares not on {tie}")
    used = [net for net, pins in placed.nets.items() if not net.startswith("spare_")
            and any(inst.startswith("spare_") for inst, _ in pins)]
    if used and not changed:
        faults.append(f"{len(used)} nets outside the ties reach spares, such as {used[0]}")
    count = sum(len(names) for names in clusters.values())
    in_use = f", {len(used)} nets of a change reach them" if changed else ""
    report.check("spare clusters", clusters and not faults,
                 "; ".join(faults[:3]) or f"{count} spares in {len(clusters)} clusters, "
                 f"{len(CONTROL_CLUSTERS)} of them control clusters{in_use}")

    centres = []
    for names in clusters.values():
        boxes = [bounding_box(placed.components[name], masters) for name in names]
        centres.append((sum(box[0] + box[2] for box in boxes) / (2 * len(boxes)),
                        sum(box[1] + box[3] for box in boxes) / (2 * len(boxes))))
    registers = [(name, item) for name, item in placed.components.items()
                 if item["master"].startswith("SDFH") and not name.startswith("spare_")]
    worst, worst_name = 0.0, None
    for name, item in registers:
        distance = min((math.hypot(item["x"] - x, item["y"] - y) for x, y in centres), default=float("inf"))
        if distance > worst:
            worst, worst_name = distance, name
    report.check("spare reach", centres and worst <= SPARE_REACH,
                 f"largest distance from a register to its nearest cluster {worst:.1f} um ({worst_name}), limit {SPARE_REACH} um")


def drop_spares(cluster, source, target):
    """Writes a copy of a placed DEF without the spare cluster named."""
    text = open(source).read()
    prefix = re.escape(f"spare_{cluster}_")
    text, removed = re.subn(rf"^\s*- {prefix}\S+ \S+.*?;\s*\n", "", text, flags=re.S | re.M)
    if not removed:
        sys.exit(f"no spare cells of cluster {cluster} in {source}")
    text = re.sub(rf"^\s*- {prefix}tie\b.*?;\s*\n", "", text, flags=re.S | re.M)
    text = re.sub(rf" \( {prefix}\S+ \S+ \)", "", text)
    open(target, "w").write(text)


# ------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------

def move_pin(port, side, source, target):
    layout = Def(source)
    x0, y0, x1, y1 = (round(value * layout.unit) for value in layout.die)
    place = {"top": ((x0 + x1) // 2, y1), "bottom": ((x0 + x1) // 2, y0), "left": (x0, (y0 + y1) // 2), "right": (x1, (y0 + y1) // 2)}[side]
    pattern = re.compile(rf"(^\s*- {re.escape(port)} \+ NET .*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \))", re.S | re.M)
    text, count = pattern.subn(rf"\g<1>{place[0]} {place[1]}\g<2>", layout.text, count=1)
    if not count:
        sys.exit(f"pin {port} not found in {source}")
    open(target, "w").write(text)


def resize_core(outline, source, target):
    text, count = re.subn(r"^(\s*export\s+CORE_AREA\s*=).*$", rf"\g<1> {' '.join(outline)}", open(source).read(),
                          count=1, flags=re.M)
    if not count:
        sys.exit(f"no CORE_AREA in {source}")
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--config")
    parser.add_argument("--floorplan")
    parser.add_argument("--placed")
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--revision", choices=["base", "eco", "metal", "eco-metal", "1300", "256x64", "tall", "2lane"], default="base")
    parser.add_argument("--move-pin", nargs=4, metavar=("PORT", "SIDE", "IN", "OUT"))
    parser.add_argument("--resize-core", nargs=6, metavar=("X0", "Y0", "X1", "Y1", "IN", "OUT"))
    parser.add_argument("--drop-spares", nargs=3, metavar=("CLUSTER", "IN", "OUT"))
    args = parser.parse_args()
    if args.drop_spares:
        drop_spares(*args.drop_spares)
        return 0
    if args.move_pin:
        move_pin(*args.move_pin)
        return 0
    if args.resize_core:
        resize_core(args.resize_core[:4], *args.resize_core[4:])
        return 0
    if not (args.config and args.floorplan and args.placed and args.lef):
        parser.error("--config, --floorplan, --placed and --lef are needed")

    settings = read_config(args.config)
    masters = read_lefs(args.lef)
    core = [float(value) for value in settings["CORE_AREA"].split()]
    floorplan, placed = Def(args.floorplan), Def(args.placed)
    unknown = sorted({item["master"] for item in placed.components.values()} - masters.keys())
    if unknown:
        sys.exit(f"no LEF for {unknown[:5]}")

    report = Report()
    check_outline(report, placed, core, settings.get("FLOORPLAN_ASPECT", ""), settings.get("DIE_AREA", ""))
    # A flow variant on the block's die may give its own starting utilization.
    target = float(settings.get("START_UTILIZATION", START_UTILIZATION))
    check_utilization(report, floorplan, placed, masters, core, target)
    check_macros(report, placed, masters, core, args.revision == "256x64", settings.get("FLOORPLAN_FLOW", ""))
    check_blockages(report, placed, core)
    check_pins(report, placed, masters, "eco" if args.revision.startswith("eco") else "base", settings)
    check_layers(report, placed, settings)
    check_scan(report, placed, masters)
    check_spares(report, placed, masters, args.revision.endswith("metal"))
    print(f"revision {args.revision}, {args.placed}")
    print(f"{report.failures} of the checks failed" if report.failures else "All floorplan and scan checks passed.")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
