#!/usr/bin/env python3
# ------------------------------------------------------------------
# hold_margin.py  Hold estimate error against sign-off, by endpoint class
# ------------------------------------------------------------------
"""Usage: hold_margin.py TSV [--signoff STA_TSV] [--flow FLOW_TSV] [--near 60]

TSV comes from hold_estimate.tcl in the sign-off timer: per endpoint, the hold
slack under the placement estimate, under the extracted SPEF and, where it ran,
under a global-route estimate. FLOW_TSV is the same table from a session of the
layout flow's own tool, whose estimates are judged against the sign-off slack of
TSV. STA_TSV is the sign-off run's own endpoint list, which the sign-off column
must reproduce.

The error of an estimate is its slack less the sign-off slack, so a positive
error is an optimistic estimate. It is summarised over the endpoints whose
sign-off slack is below --near; the 99th percentile is taken by nearest rank.
"""

import argparse
import csv
import math
import sys

CLASSES = ["flop D", "flop SI", "SRAM pin", "other"]
BASE = ["pin", "class", "slack_estimate_ps", "slack_signoff_ps", "difference_ps"]
GLOBAL = ["slack_global_route_ps", "difference_global_route_ps"]
AGREEMENT_PS = 0.5


class Failure(Exception):
    pass


def read_table(path):
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header not in (BASE, BASE + GLOBAL):
            raise Failure(f"{path}: header {header} is not that of hold_estimate.tcl")
        rows = {}
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields")
            row = dict(zip(header, fields))
            if row["class"] not in CLASSES:
                raise Failure(f"{path}:{number}: unknown class {row['class']}")
            try:
                for column in header[2:]:
                    row[column] = float(row[column])
            except ValueError:
                raise Failure(f"{path}:{number}: a slack is not a number")
            if row["pin"] in rows:
                raise Failure(f"{path}:{number}: {row['pin']} twice")
            rows[row["pin"]] = row
    if not rows:
        raise Failure(f"{path}: no endpoints")
    return rows, header == BASE + GLOBAL


def signoff_slacks(path):
    """Worst hold slack per endpoint of the sign-off run's own list, in ps."""
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[:2] != ["slack", "min"]:
                continue
            if len(fields) < 6:
                raise Failure(f"{path}: short slack line")
            slack = float(fields[4]) * 1e3
            slacks[fields[5]] = min(slack, slacks.get(fields[5], slack))
    if not slacks:
        raise Failure(f"{path}: no hold slacks")
    return slacks


def percentile(values, fraction):
    return values[max(0, math.ceil(fraction * len(values)) - 1)]


def summary(label, errors_by_class, counts):
    print(f"{label}:")
    print(f"{'class':<10}{'endpoints':>10}{'near':>7}{'mean':>8}{'p99':>8}{'max':>8}{'optimistic':>12}")
    for name in CLASSES:
        errors = sorted(errors_by_class.get(name, []))
        if not errors:
            print(f"{name:<10}{counts.get(name, 0):>10}{0:>7}")
            continue
        mean = sum(errors) / len(errors)
        high = percentile(errors, 0.99)
        optimistic = sum(error > 0 for error in errors)
        print(f"{name:<10}{counts[name]:>10}{len(errors):>7}{mean:>8.2f}{high:>8.2f}{errors[-1]:>8.2f}"
              f"{optimistic:>7} ({100 * optimistic / len(errors):>2.0f}%)")
    print()


def main():
    parser = argparse.ArgumentParser(description="hold estimate error against sign-off")
    parser.add_argument("table")
    parser.add_argument("--signoff", help="the sign-off run's endpoint list (timing/func/FF/sta.tsv)")
    parser.add_argument("--flow", help="the same table from the layout flow's own tool")
    parser.add_argument("--near", type=float, default=60.0, help="sign-off slack bound of the endpoints judged, ps")
    args = parser.parse_args()

    try:
        rows, has_global = read_table(args.table)
        if args.signoff:
            reference = signoff_slacks(args.signoff)
            if set(reference) != set(rows):
                raise Failure(f"{args.table} times {len(rows)} endpoints, the sign-off run {len(reference)}")
            worst = max(abs(rows[pin]["slack_signoff_ps"] - slack) for pin, slack in reference.items())
            if worst > AGREEMENT_PS:
                raise Failure(f"the SPEF slacks differ from the sign-off run's by up to {worst:.2f} ps")
        flow = None
        if args.flow:
            flow, flow_global = read_table(args.flow)
            if set(flow) != set(rows):
                raise Failure(f"{args.flow} times {len(flow)} endpoints, {args.table} {len(rows)}")
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1

    near = {pin: row for pin, row in rows.items() if row["slack_signoff_ps"] < args.near}
    counts = {name: sum(row["class"] == name for row in rows.values()) for name in CLASSES}
    worst_pin = min(rows, key=lambda pin: rows[pin]["slack_signoff_ps"])
    print(f"Hold slack at the FF corner, estimate less sign-off (ps), on the {len(near)} of {len(rows)} "
          f"endpoints with sign-off slack below {args.near:g} ps")
    print(f"Worst sign-off slack {rows[worst_pin]['slack_signoff_ps']:.3f} ps at {worst_pin}")
    if args.signoff:
        print(f"The SPEF column reproduces every slack of {args.signoff} within {AGREEMENT_PS} ps.")
    print()

    def errors(source, column, bound):
        by_class = {}
        for pin, row in rows.items():
            if row["slack_signoff_ps"] < bound:
                by_class.setdefault(row["class"], []).append(source[pin][column] - row["slack_signoff_ps"])
        return by_class

    sources = [("sign-off timer, placement estimate", rows, "slack_estimate_ps")]
    if has_global:
        sources.append(("sign-off timer, global-route estimate", rows, "slack_global_route_ps"))
    if flow is not None:
        sources.append(("flow tool, placement estimate", flow, "slack_estimate_ps"))
        if flow_global:
            sources.append(("flow tool, global-route estimate", flow, "slack_global_route_ps"))
    for label, source, column in sources:
        summary(label, errors(source, column, args.near), counts)

    # ------------------------------------------------------------------
    # Margins
    # ------------------------------------------------------------------

    # The flow's last hold repair works from global routes, so their estimate in the
    # flow's own tool decides the margin, where there is one.
    ranked = [label for label, _, _ in sources]
    basis = next((label for label in reversed(ranked) if "global" in label and (flow is None or "flow" in label)),
                 ranked[-1])
    _, source, column = sources[ranked.index(basis)]

    def margins(bound):
        by_class = errors(source, column, bound)
        registers = [error for name in ("flop D", "flop SI", "other") for error in by_class.get(name, [])]
        sram = sorted(by_class.get("SRAM pin", []))
        if not registers:
            return None
        registers.sort()
        margin = max(math.ceil(registers[-1]), 0)
        margin_p99 = max(math.ceil(percentile(registers, 0.99)), 0)
        extra = max(math.ceil(sram[-1]) - margin, 0) if sram else 0
        extra_p99 = max(math.ceil(percentile(sram, 0.99)) - margin_p99, 0) if sram else 0
        return len(registers), len(sram), margin, extra, margin_p99, extra_p99

    print(f"Margins from the {basis}, so that the endpoints judged keep positive sign-off")
    print("slack; the SRAM margin is on top of the hold margin. The narrower bounds judge only the")
    print("endpoints that a repair to the margin would leave closest to zero.")
    print(f"{'sign-off slack below':<22}{'registers':>10}{'SRAM':>6}{'margin':>8}{'SRAM':>6}{'margin 99%':>12}{'SRAM 99%':>10}")
    bounds = sorted({bound for bound in (20.0, 30.0, 40.0) if bound < args.near} | {args.near})
    for bound in bounds:
        found = margins(bound)
        if found is None:
            print(f"{bound:>8g} ps{'':<11}{'no register endpoints':>28}")
            continue
        registers, srams, margin, extra, margin_p99, extra_p99 = found
        print(f"{bound:>8g} ps{'':<11}{registers:>10}{srams:>6}{margin:>8}{extra:>6}{margin_p99:>12}{extra_p99:>10}")
    if margins(args.near) is None:
        print(f"FAIL  no register endpoints below {args.near:g} ps", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
