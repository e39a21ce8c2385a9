#!/usr/bin/env python3
# ------------------------------------------------------------------
# bump_sources.py  IR feed points under the bump pads
# ------------------------------------------------------------------
"""Print the [power] sources of the sign-off configuration from a DEF.

Each rail has its own 50 um lattice of bumps, and the two lattices are offset by
25 um east-west, so both share the same rows. The columns of both rails and the
rows are centred on the core: VDD stands at (mx + 50 i, my + 50 j) and VSS at
(mx + 25 + 50 i, my + 50 j) in core coordinates. With --lattice alternating, the
rails alternate along the rows too, VDD at (mx + 25 i, my + 50 j) where i + j is
even and VSS where it is odd (the tall derivative). With --inside-die the
columns and rows are centred on the range of centres whose whole pad lies on the
die, in place of the core (the two-lane grade), and --check-die refuses any
lattice with a pad off the die.

A bump is fed over its 16 um pad, cut at the core edge, through the M9 straps of
its rail that can hold a via of the pad: the cut of the technology LEF's
generated via between M9 and the pad layer, with the larger of each layer's two
enclosures on every side, must fit inside both the pad and the strap. A strap
that only touches the pad is not fed. The feed points of a strap lie on a line
at the middle of the room that such a via has, about one every 2 um along the strap,
so every point is on the strap and inside the pad. --check FILE compares the
sources of a sign-off file with these and names each point that lies off the
room for a via of its rail's pads and straps.
"""

import argparse
import os
import re
import sys
import tomllib

PITCH = 50.0
PAD = 16.0
STEP = 2.0
RAILS = {"VDD": 0.0, "VSS": PITCH / 2}
LAYER = "M9"
PAD_LAYER = "Pad"


def read_def(path):
    units = 1000.0
    core = None
    straps = {net: [] for net in RAILS}
    net = None
    in_special = False
    rows = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "ROW":
                rows.append((int(words[3]), int(words[4])))
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[:2] == ["END", "SPECIALNETS"]:
                in_special = False
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and net in straps:
                match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
                if match and match.group(1) == LAYER:
                    x0, y0 = int(match.group(3)), int(match.group(4))
                    x1 = x0 if match.group(5) == "*" else int(match.group(5))
                    y1 = y0 if match.group(6) == "*" else int(match.group(6))
                    if x0 == x1:
                        width = int(match.group(2))
                        straps[net].append((x0 / units, width / units, min(y0, y1) / units, max(y0, y1) / units))
    return units, rows, straps


def config_box(path, name):
    """An outline setting (CORE_AREA or DIE_AREA) of the flow's config: its last
    assignment, counting the configs that it includes from its own folder (the
    grades' and the derivatives' settings include the block's)."""
    def values(config):
        found = []
        with open(config) as handle:
            for line in handle:
                match = re.match(rf"\s*export\s+{name}\s*=\s*(.+)", line)
                if match:
                    found.append([float(value) for value in match.group(1).split()])
                match = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
                if match:
                    found.extend(values(os.path.join(os.path.dirname(config), match.group(1))))
        return found

    found = values(path)
    if not found:
        sys.exit(f"no {name} in {path}")
    return found[-1]


def core_box(path):
    """Core outline from the CORE_AREA setting of the flow's config."""
    return config_box(path, "CORE_AREA")


def margins(core, span=None):
    """Offsets from the core origin that centre the 25 um columns and the 50 um
    rows on the core, or on the span of allowed centres when one is given."""
    x0, y0, x1, y1 = span or core
    width, height = x1 - x0, y1 - y0
    column, row = PITCH / 2, PITCH
    return [round(x0 - core[0] + (width - column * int(width // column + 1e-9)) / 2, 3),
            round(y0 - core[1] + (height - row * int(height // row + 1e-9)) / 2, 3)]


def centre_span(die):
    """Centres whose whole pad lies on the die"""
    return [die[0] + PAD / 2, die[1] + PAD / 2, die[2] - PAD / 2, die[3] - PAD / 2]


def bumps(net, core, lattice="columns", span=None):
    x0, y0, x1, y1 = span or core
    margin_x, margin_y = margins(core, span)
    x0, y0 = core[0], core[1]
    found = []
    if lattice == "alternating":
        parity = 0 if net == "VDD" else 1
        i = 0
        while x0 + margin_x + PITCH / 2 * i <= x1:
            j = 0
            while y0 + margin_y + PITCH * j <= y1:
                if (i + j) % 2 == parity:
                    found.append((x0 + margin_x + PITCH / 2 * i, y0 + margin_y + PITCH * j))
                j += 1
            i += 1
        return found
    i = 0
    while x0 + margin_x + RAILS[net] + PITCH * i <= x1 + 1e-9:
        j = 0
        while y0 + margin_y + PITCH * j <= y1 + 1e-9:
            found.append((x0 + margin_x + RAILS[net] + PITCH * i, y0 + margin_y + PITCH * j))
            j += 1
        i += 1
    return found


def pad_via(path):
    """Half the cut and the room that the generated via between M9 and the pad
    layer needs inside each metal, from the technology LEF: (strap inset, pad
    inset) in um, each the cut's half width plus the layer's larger enclosure."""
    rule, layers, layer = None, {}, None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "VIARULE" and "GENERATE" in words:
                rule, layers, layer = words[1], {}, None
            elif rule and words[0] == "END" and words[1:2] == [rule]:
                if LAYER in layers and PAD_LAYER in layers:
                    cuts = [value for value in layers.values() if "rect" in value]
                    if len(cuts) != 1 or "enclosure" not in layers[LAYER] or "enclosure" not in layers[PAD_LAYER]:
                        sys.exit(f"via rule {rule} in {path} has no single cut and two enclosures")
                    x0, y0, x1, y1 = cuts[0]["rect"]
                    half = max(x1 - x0, y1 - y0) / 2
                    return half + max(layers[LAYER]["enclosure"]), half + max(layers[PAD_LAYER]["enclosure"])
                rule = None
            elif rule and words[0] == "LAYER":
                layer = words[1]
                layers[layer] = {}
            elif rule and layer and words[0] == "ENCLOSURE":
                layers[layer]["enclosure"] = [float(value) for value in words[1:3]]
            elif rule and layer and words[0] == "RECT":
                layers[layer]["rect"] = [float(value) for value in words[1:5]]
    sys.exit(f"no generated via rule between {LAYER} and {PAD_LAYER} in {path}")


def via_room(pad, strap, insets):
    """The box that the centre of a via of the pad may take on a strap, or None.
    pad: (left, bottom, right, top), cut at the core edge; strap: (centre, width,
    bottom, top) of a vertical strap."""
    strap_inset, pad_inset = insets
    centre, width, strap_bottom, strap_top = strap
    left = max(pad[0] + pad_inset, centre - width / 2 + strap_inset)
    right = min(pad[2] - pad_inset, centre + width / 2 - strap_inset)
    bottom = max(pad[1] + pad_inset, strap_bottom + strap_inset)
    top = min(pad[3] - pad_inset, strap_top - strap_inset)
    if left > right + 1e-9 or bottom > top + 1e-9:
        return None
    return left, bottom, right, top


def pads(net, core, lattice="columns", span=None):
    """Each bump's pad, cut at the core edge"""
    x0, y0, x1, y1 = core
    return [(max(x - PAD / 2, x0), max(y - PAD / 2, y0), min(x + PAD / 2, x1), min(y + PAD / 2, y1))
            for x, y in bumps(net, core, lattice, span)]


def points(net, core, straps, insets, lattice="columns", span=None):
    found = []
    for pad in pads(net, core, lattice, span):
        for strap in sorted(set(straps[net])):
            room = via_room(pad, strap, insets)
            if room is None:
                continue
            left, low, right, high = room
            x = (left + right) / 2
            count = round((high - low) / STEP)
            for k in range(count + 1):
                found.append((round(x + 1e-9, 3), round(low + k * (high - low) / max(count, 1), 3)))
    return found


def check(path, net_points, net_pads, straps, insets):
    """FAIL lines for the sources of a sign-off file against the generator's"""
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    failures = []
    for net, expected in net_points.items():
        given = sources.get(net)
        if given is None:
            failures.append(f"FAIL  {net}: no sources in {path}")
            continue
        for entry in given:
            layer, x, y = entry[0], float(entry[1]), float(entry[2])
            rooms = [via_room(pad, strap, insets) for pad in net_pads[net] for strap in straps[net]]
            inside = any(room and room[0] - 1e-3 <= x <= room[2] + 1e-3 and room[1] - 1e-3 <= y <= room[3] + 1e-3
                         for room in rooms)
            if layer != LAYER or not inside:
                failures.append(f"FAIL  {net} point {layer} {x:.3f} {y:.3f} lies off the room for a via of its pads and straps")
        given_set = {(round(float(x), 3), round(float(y), 3)) for _, x, y in given}
        expected_set = set(expected)
        if given_set != expected_set:
            failures.append(f"FAIL  {net}: {len(given_set - expected_set)} points not written by the generator, "
                            f"{len(expected_set - given_set)} of its points missing")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True, help="flow config.mk with CORE_AREA")
    parser.add_argument("--lattice", choices=["columns", "alternating"], default="columns")
    parser.add_argument("--inside-die", action="store_true", help="centre the lattice on the pads that fit the die")
    parser.add_argument("--check-die", action="store_true", help="refuse a lattice with any pad off the die")
    parser.add_argument("--tech-lef", required=True, help="technology LEF with the via rule between M9 and the pad layer")
    parser.add_argument("--sites", action="store_true", help="print the bump centres, not the feed points")
    parser.add_argument("--check", metavar="FILE", help="compare the sources of a sign-off file with the generator's")
    args = parser.parse_args()

    _, _, straps = read_def(args.def_file)
    insets = pad_via(args.tech_lef)
    core = core_box(args.config)
    span = centre_span(config_box(args.config, "DIE_AREA")) if args.inside_die or args.check_die else None
    if args.check_die:
        off = [(net, x, y) for net in RAILS for x, y in bumps(net, core, args.lattice, span if args.inside_die else None)
               if not (span[0] - 1e-6 <= x <= span[2] + 1e-6 and span[1] - 1e-6 <= y <= span[3] + 1e-6)]
        for net, x, y in off:
            print(f"{net} pad at {x:.3f} {y:.3f} reaches past the die", file=sys.stderr)
        if off:
            sys.exit(f"{len(off)} pads reach past the die")
    if args.sites:
        for net in RAILS:
            for x, y in bumps(net, core, args.lattice, span if args.inside_die else None):
                print(f"{net} {x:.3f} {y:.3f}")
        return
    lattice_span = span if args.inside_die else None
    net_points, net_pads = {}, {}
    for net in RAILS:
        if not straps[net]:
            sys.exit(f"no {LAYER} straps of {net} in {args.def_file}")
        net_pads[net] = pads(net, core, args.lattice, lattice_span)
        unfed = [pad for pad in net_pads[net] if not any(via_room(pad, strap, insets) for strap in straps[net])]
        if unfed:
            sys.exit(f"{len(unfed)} {net} pads have no {LAYER} strap of their rail that holds a via, "
                     f"the first at {unfed[0][0]:.3f} {unfed[0][1]:.3f}")
        net_points[net] = points(net, core, straps, insets, args.lattice, lattice_span)
    if args.check:
        failures = check(args.check, net_points, net_pads, straps, insets)
        for line in failures:
            print(line)
        if failures:
            sys.exit(f"{len(failures)} faults in the sources of {args.check}")
        print(f"PASS  {args.check}: " + ", ".join(f"{len(found)} {net} points" for net, found in net_points.items())
              + " as written by the generator, each with room for a via of its pad and strap")
        return
    for net, found in net_points.items():
        body = ",\n    ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in found)
        print(f"sources.{net} = [\n    {body},\n]")

if __name__ == "__main__":
    main()
