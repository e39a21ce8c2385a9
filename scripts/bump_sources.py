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
lattice with a pad off the die. A bump is fed over its 16 um pad, cut at the
core edge, through points along every M9 strap of its rail that crosses the pad.
"""

import argparse
import re
import sys

PITCH = 50.0
PAD = 16.0
STEP = 2.0
RAILS = {"VDD": 0.0, "VSS": PITCH / 2}
LAYER = "M9"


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
    """An outline setting (CORE_AREA or DIE_AREA) of the flow's config."""
    with open(path) as handle:
        for line in handle:
            match = re.match(rf"\s*export\s+{name}\s*=\s*(.+)", line)
            if match:
                return [float(value) for value in match.group(1).split()]
    sys.exit(f"no {name} in {path}")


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


def points(net, core, straps, lattice="columns", span=None):
    x0, y0, x1, y1 = core
    found = []
    for bump_x, bump_y in bumps(net, core, lattice, span):
        left, right = max(bump_x - PAD / 2, x0), min(bump_x + PAD / 2, x1)
        bottom, top = max(bump_y - PAD / 2, y0), min(bump_y + PAD / 2, y1)
        for centre, width, strap_bottom, strap_top in sorted(set(straps[net])):
            if centre + width / 2 <= left or centre - width / 2 >= right:
                continue
            low, high = max(bottom, strap_bottom), min(top, strap_top)
            count = int((high - low) // STEP)
            for k in range(count + 1):
                found.append((round(centre, 3), round(low + k * (high - low) / max(count, 1), 3)))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--config", required=True, help="flow config.mk with CORE_AREA")
    parser.add_argument("--lattice", choices=["columns", "alternating"], default="columns")
    parser.add_argument("--inside-die", action="store_true", help="centre the lattice on the pads that fit the die")
    parser.add_argument("--check-die", action="store_true", help="refuse a lattice with any pad off the die")
    parser.add_argument("--sites", action="store_true", help="print the bump centres, not the feed points")
    args = parser.parse_args()

    _, _, straps = read_def(args.def_file)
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
    for net in RAILS:
        if not straps[net]:
            sys.exit(f"no {LAYER} straps of {net} in {args.def_file}")
        found = points(net, core, straps, args.lattice, span if args.inside_die else None)
        body = ",\n    ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in found)
        print(f"sources.{net} = [\n    {body},\n]")


if __name__ == "__main__":
    main()
