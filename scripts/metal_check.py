#!/usr/bin/env python3
# ------------------------------------------------------------------
# metal_check.py  Metal change held against its start
# ------------------------------------------------------------------
"""Usage:
    metal_check.py --start DEF --final DEF --patch PATCH --lef TECH_LEF [--top-layer M3] [--drc START FINAL]
    metal_check.py --move-cell NAME IN_DEF OUT_DEF
"""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_splice import DefError, DefFile, Tech  # noqa: E402

WIRING_NOTES = {"DeadEnd", "Overlap"}


class Report:
    def __init__(self):
        self.failed = False

    def check(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        self.failed |= not passed


def components(layout):
    result = {}
    text = "".join(layout.section_lines("COMPONENTS"))
    for item in text.split(";"):
        match = re.match(r"\s*- (\S+) (\S+)(.*)", item, re.S)
        if match:
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
            result[match.group(1)] = (match.group(2),) + (place.groups() if place else (None, None, None))
    return result


def mask_change(before, after, tech):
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
    return change


def markers(path):
    found = collections.Counter()
    text = open(path).read()
    for match in re.finditer(r"violation type: ([^\n]+?)\s*\n\s*srcs:([^\n]*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)"
                             r" - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)", text):
        kind, sources = match.group(1), tuple(sorted(re.findall(r"net:(\S+)", match.group(2))))
        found[(kind, sources, match.groups()[2:])] += 1
    return found


def check(args):
    report = Report()
    start, final = DefFile(args.start), DefFile(args.final)
    tech = Tech([args.lef], start.units)
    tech.add_def_vias(start.section_lines("VIAS"))
    patch = json.load(open(args.patch))
    patch_nets = set(patch["changed_nets"]) | set(patch["new_nets"])

    # Cells, pins and supplies
    before, after = components(start), components(final)
    moved = sorted(name for name in before if name in after and before[name][1:] != after[name][1:])
    resized = sorted(name for name in before if name in after and before[name][0] != after[name][0])
    added, removed = sorted(set(after) - set(before)), sorted(set(before) - set(after))
    report.check("components", not (moved or resized or added or removed),
                 f"{len(after)} components; {len(moved)} moved, {len(resized)} resized, {len(added)} added, "
                 f"{len(removed)} removed" + "".join(f"; {label} {names[0]}" for label, names in
                                                    (("moved", moved), ("resized", resized), ("added", added),
                                                     ("removed", removed)) if names))
    for section in ("PINS", "SPECIALNETS"):
        same = start.section_lines(section) == final.section_lines(section)
        report.check(section.lower(), same, f"{len(start.section_lines(section))} lines "
                     + ("as in the start" if same else "differ from the start"))
    die = [line for line in start.lines[:50] if line.startswith("DIEAREA")] == \
          [line for line in final.lines[:50] if line.startswith("DIEAREA")]
    report.check("outline", die, "die area as in the start" if die else "die area differs")

    # Nets outside the patch, line by line
    outside = [name for name in start.order if name not in patch_nets]
    differ = [name for name in outside if name not in final.nets or final.nets[name].lines != start.nets[name].lines]
    extra = sorted(set(final.nets) - set(start.nets) - set(patch["new_nets"]))
    missing = sorted(set(patch["new_nets"]) - set(final.nets))
    report.check("held nets", not (differ or extra or missing),
                 f"{len(outside) - len(differ)} of {len(outside)} nets outside the patch are byte-identical"
                 + (f"; differ: {', '.join(differ[:5])}" if differ else "")
                 + (f"; not in the patch: {', '.join(extra[:5])}" if extra else "")
                 + (f"; missing: {', '.join(missing)}" if missing else ""))

    # Layers of the patch nets
    top = tech.level(args.top_layer)
    allowed = {f"M{level}" for level in range(2, top + 1)} | {f"V{level}" for level in range(1, top)}
    totals = collections.defaultdict(lambda: [0, 0])
    rewired = 0
    for name in sorted(patch_nets):
        old = start.nets[name].statements if name in start.nets else []
        new = final.nets[name].statements if name in final.nets else []
        change = mask_change(old, new, tech)
        rewired += bool(change)
        for mask, (gone, come) in change.items():
            totals[mask][0] += gone
            totals[mask][1] += come
    order = sorted(totals, key=lambda mask: (int(mask[1:]), mask[0]))
    for mask in order:
        print(f"      {mask:4s} paths removed {totals[mask][0]:5d}  added {totals[mask][1]:5d}")
    outside_layers = [mask for mask in order if mask not in allowed]
    report.check("changed layers", not outside_layers,
                 f"{rewired} nets rewired on {' '.join(order) or 'no layer'}"
                 + (f"; outside {' '.join(sorted(allowed))}: {' '.join(outside_layers)}" if outside_layers else ""))

    # Rule markers that the change adds
    if args.drc:
        old, new = markers(args.drc[0]), markers(args.drc[1])
        added = new - old
        notes = sum(count for (kind, sources, _), count in added.items()
                    if kind in WIRING_NOTES and set(sources) <= patch_nets)
        faults = sum(added.values()) - notes
        kinds = collections.Counter(kind for (kind, _, _), count in added.items() for _ in range(count))
        report.check("rule markers", faults == 0,
                     f"{sum(old.values())} in the start, {sum(new.values())} now; the change adds "
                     + (", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "none")
                     + (f", of which {faults} are faults" if faults else ", open ends and overlaps of its own nets"))
    print("RESULT " + ("FAIL" if report.failed else "PASS"))
    return 1 if report.failed else 0


def move_cell(name, source, target):
    """Writes a copy of a DEF with one component a site to the right."""
    lines = open(source).readlines()
    pattern = re.compile(rf"^(\s*- {re.escape(name)} \S+ .*\+ PLACED \( )(-?\d+)( -?\d+ \).*)$")
    for index, line in enumerate(lines):
        match = pattern.match(line.rstrip("\n"))
        if match:
            lines[index] = f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}\n"
            open(target, "w").writelines(lines)
            return 0
    sys.exit(f"component {name} is not in {source}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start")
    parser.add_argument("--final")
    parser.add_argument("--patch")
    parser.add_argument("--lef", help="technology LEF")
    parser.add_argument("--top-layer", default="M3")
    parser.add_argument("--drc", nargs=2, metavar=("START", "FINAL"))
    parser.add_argument("--move-cell", nargs=3, metavar=("NAME", "IN_DEF", "OUT_DEF"))
    args = parser.parse_args()
    if args.move_cell:
        sys.exit(move_cell(*args.move_cell))
    if not (args.start and args.final and args.patch and args.lef):
        parser.error("--start, --final, --patch and --lef are needed")
    try:
        sys.exit(check(args))
    except DefError as error:
        sys.exit(f"metal_check.py: {error}")


if __name__ == "__main__":
    main()
