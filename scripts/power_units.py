#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_units.py  Workload power by unit and by cell group
# ------------------------------------------------------------------
"""Usage: power_units.py INSTANCES_TSV REPORT_JSON [--macro-mw LIMITS_TOML]

INSTANCES_TSV is the sign-off's per-instance power of the workload run, and
REPORT_JSON the report of the same run. The standard cells must add up to
power_mw less macro_power_mw, and the SRAMs, with the power that the sign-off
configuration states for each macro on top of Liberty, to macro_power_mw.
"""

import argparse
import collections
import csv
import json
import re
import sys
import tomllib

TOLERANCE = 0.005
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

SRAM = re.compile(r"^fake(ram|regfile)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
REGISTER = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clkload|clkinv|clock_)")
HOLD_NAME = re.compile(r"^hold\d+$")
GROUPS = ["registers", "clock gates", "clock tree buffers", "hold buffers", "other combinational", "SRAM", "fill"]

# Cells that the layout flow adds at the top level, by the start of their name
FLOW_UNITS = [
    (HOLD_NAME, "hold buffers"),
    (CLOCK_TREE_NAME, "clock tree"),
    (re.compile(r"^(FILLER|TAP|PHY)"), "fill and taps"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^remap\d+"), "repair logic"),
    (re.compile(r"^(rebuffer|split|wire|max_length|load_slew|buffer|place|gate)\d+"), "repair buffers"),
]


class Failure(Exception):
    pass


def group_of(instance, cell):
    if SRAM.match(cell):
        return "SRAM"
    if FILL.match(cell):
        return "fill"
    if HOLD_NAME.match(instance):
        return "hold buffers"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if REGISTER.match(cell):
        return "registers"
    if CLOCK_TREE_NAME.match(instance):
        return "clock tree buffers"
    return "other combinational"


def unit_of(instance):
    if "." in instance:
        return instance.split(".", 1)[0]
    for pattern, unit in FLOW_UNITS:
        if pattern.match(instance):
            return unit
    return "(top)"


def read_instances(path):
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            raise Failure(f"{path}: header is {header}, not {COLUMNS}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(COLUMNS):
                raise Failure(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) * 1e3 for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: a power is not a number")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise Failure(f"report has no figure {name}")
    return float(value)


def agree(label, ours, theirs):
    gap = abs(ours - theirs) / max(abs(theirs), 1e-9)
    verdict = "PASS" if gap <= TOLERANCE else "FAIL"
    print(f"{verdict}  {label:<44} {ours:>9.3f} mW against {theirs:>9.3f} mW ({100 * gap:.3f} %)")
    return gap <= TOLERANCE


def main():
    parser = argparse.ArgumentParser(description="power by unit and cell group")
    parser.add_argument("instances")
    parser.add_argument("report")
    parser.add_argument("--macro-mw", help="sign-off limits with a [power.macro_mw] table")
    args = parser.parse_args()

    try:
        rows = read_instances(args.instances)
        with open(args.report) as handle:
            report = json.load(handle)
        power = figure(report, "power_mw")
        macro = figure(report, "macro_power_mw")
        liberty = sum(figure(report, name) for name in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
        stated = {}
        if args.macro_mw:
            with open(args.macro_mw, "rb") as handle:
                stated = tomllib.load(handle).get("power", {}).get("macro_mw")
            if not stated:
                raise Failure(f"{args.macro_mw} has no [power.macro_mw] table")
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1

    units = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    sram_cells = collections.Counter()
    for instance, cell, internal, switching, leakage, total in rows:
        group = group_of(instance, cell)
        entry = units[unit_of(instance)][group]
        entry[0] += 1
        entry[1] += total
        sums = groups[group]
        sums[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), 1):
            sums[index] += value
        if group == "SRAM":
            sram_cells[cell] += 1

    # ------------------------------------------------------------------
    # Tables
    # ------------------------------------------------------------------

    print(f"Workload power of {args.instances}, in mW (SRAM from Liberty alone)")
    print()
    print("Standard-cell power by cell group:")
    print(f"{'group':<22}{'cells':>8}{'internal':>10}{'switching':>10}{'leakage':>10}{'total':>10}{'share':>8}")
    cell_total = sum(groups[name][4] for name in GROUPS if name != "SRAM")
    for name in GROUPS:
        count, internal, switching, leakage, total = groups.get(name, [0, 0.0, 0.0, 0.0, 0.0])
        share = f"{100 * total / cell_total:7.1f}%" if name != "SRAM" and cell_total > 0 else f"{'':>8}"
        print(f"{name:<22}{count:>8}{internal:>10.3f}{switching:>10.3f}{leakage:>10.3f}{total:>10.3f}{share}")
    print()

    shown = {"registers": "registers", "clock gates": "gates", "clock tree buffers": "clock tree",
             "hold buffers": "hold", "other combinational": "other"}
    print("Standard-cell power by unit (cells added by the layout flow at the top level stand apart):")
    print(f"{'unit':<16}{'cells':>8}" + "".join(f"{label:>11}" for label in shown.values())
          + f"{'cells':>10}{'SRAM':>10}")
    ranked = sorted(units, key=lambda unit: -sum(entry[1] for group, entry in units[unit].items()
                                                  if group not in ("SRAM",)))
    for unit in ranked:
        entries = units[unit]
        count = sum(entry[0] for group, entry in entries.items() if group not in ("SRAM", "fill"))
        cells = sum(entry[1] for group, entry in entries.items() if group != "SRAM")
        if count == 0 and not entries.get("SRAM"):
            continue
        print(f"{unit:<16}{count:>8}" + "".join(f"{entries[name][1]:>11.3f}" for name in shown)
              + f"{cells:>10.3f}{entries['SRAM'][1]:>10.3f}")
    print()

    # ------------------------------------------------------------------
    # Reconciliation
    # ------------------------------------------------------------------

    sram = groups["SRAM"][4]
    everything = cell_total + sram
    print("Against the report:")
    passed = agree("standard cells, against power_mw - macro_power_mw", cell_total, power - macro)
    passed &= agree("all instances, against Liberty power of the report", everything, liberty)
    if stated:
        unknown = sorted(set(sram_cells) - set(stated))
        if unknown:
            print(f"FAIL  no stated macro power for {', '.join(unknown)}")
            return 1
        extra = sum(stated[cell] * count for cell, count in sram_cells.items())
        source = f"{sum(sram_cells.values())} macros at their stated power"
    else:
        extra = power - liberty
        source = "power_mw less the report's Liberty power"
    print(f"      stated macro power on top of Liberty: {extra:.3f} mW ({source})")
    passed &= agree("SRAM, Liberty and stated, against macro_power_mw", sram + extra, macro)
    passed &= agree("total, against power_mw", everything + extra, power)
    print()

    # The report's own split, whose clock group holds the clock tree and the clock gates
    print("The report's own split, for comparison:")
    clock = groups["clock tree buffers"][4] + groups["clock gates"][4]
    registers = groups["registers"][4]
    rest = cell_total - clock - registers
    for label, ours, name in (("clock tree and clock gates", clock, "clock_power_mw"),
                              ("registers", registers, "sequential_power_mw"),
                              ("combinational, hold buffers and fill", rest, "combinational_power_mw")):
        print(f"      {label:<38} {ours:>9.3f} mW, {name:<24} {figure(report, name):>9.3f} mW")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
