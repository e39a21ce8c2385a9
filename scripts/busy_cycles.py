#!/usr/bin/env python3
# ------------------------------------------------------------------
# busy_cycles.py  Busy and idle cycles of the workload run
# ------------------------------------------------------------------
"""Usage: busy_cycles.py ACTIVITY_TCL REPORT_JSON [--fifo-depth 9]

ACTIVITY_TCL holds the toggle rate (per second) and the static probability of
every pin in the sign-off's workload run, REPORT_JSON the length of that run
and the core_clk period. Registers drive QN, the complement of what they hold.
"""

import argparse
import collections
import json
import re
import sys

ENTRY = re.compile(r'^set "::so::activity\((?P<name>.*)\)" \{(?P<rate>\S+) (?P<probability>\S+)\}\s*$')


class Failure(Exception):
    pass


def read_activity(path):
    pins = {}
    skipped = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                skipped += bool(line.strip())
                continue
            match = ENTRY.match(line)
            if not match:
                raise Failure(f"{path}:{number}: unread activity line")
            name = re.sub(r"\\(.)", r"\1", match.group("name"))
            try:
                pins[name] = (float(match.group("rate")), float(match.group("probability")))
            except ValueError:
                raise Failure(f"{path}:{number}: rate or probability is not a number")
    if not pins:
        raise Failure(f"{path}: no activity")
    return pins, skipped


def instances(pins):
    """{instance: {pin: (rate, probability)}} for the pins of cells."""
    found = collections.defaultdict(dict)
    for name, value in pins.items():
        instance, dot, pin = name.rpartition(".")
        if dot and re.fullmatch(r"[A-Za-z_][\w]*", pin):
            found[instance][pin] = value
    return found


def one(cells, pattern, pin, what):
    matches = [name for name, cell_pins in cells.items() if re.match(pattern, name) and pin in cell_pins]
    if len(matches) != 1:
        raise Failure(f"{len(matches)} registers match {what} ({pattern}, pin {pin})")
    return matches[0]


def main():
    parser = argparse.ArgumentParser(description="busy cycles of the workload")
    parser.add_argument("activity")
    parser.add_argument("report")
    parser.add_argument("--fifo-depth", type=int, default=9, help="entries of the weight FIFO")
    args = parser.parse_args()

    try:
        pins, skipped = read_activity(args.activity)
        with open(args.report) as handle:
            figures = json.load(handle).get("figures", {})
        for name in ("workload_ns", "period_core_clk_ns"):
            if not isinstance(figures.get(name), (int, float)) or figures[name] <= 0:
                raise Failure(f"report has no figure {name}")
        workload_ns = figures["workload_ns"]
        period_ns = figures["period_core_clk_ns"]
        cycles = workload_ns / period_ns
        cells = instances(pins)

        def held(name):
            """Fraction of the run in which a register holds 1, from its inverted output."""
            return 1.0 - cells[name]["QN"][1]

        def transitions(name):
            return cells[name]["QN"][0] * workload_ns * 1e-9

        lanes = sorted(name for name, cell_pins in cells.items()
                       if re.match(r"u_lane\d+\.busy\$", name) and "QN" in cell_pins)
        if not lanes:
            raise Failure("no lane busy register (u_lane<N>.busy)")
        valid = one(cells, r"u_wout\.m_wt_tvalid\$", "QN", "the weight stream valid")
        popped = one(cells, r"u_wout\.popped\$", "QN", "the registered FIFO pop")
        write_bit = one(cells, r"u_wout\.write_pointer\[0\]\$", "QN", "the FIFO write pointer")
        write_lap = one(cells, r"u_wout\.write_lap\$", "QN", "the FIFO write lap")
        read_bit = one(cells, r"u_wout\.read_pointer\[0\]\$", "QN", "the FIFO read pointer")
        read_lap = one(cells, r"u_wout\.read_lap\$", "QN", "the FIFO read lap")
        gates = sorted(name for name, cell_pins in cells.items() if "ENA" in cell_pins and "GCLK" in cell_pins)
        if "m_wt_tvalid" not in pins:
            raise Failure("no activity of the port m_wt_tvalid")
    except (Failure, OSError, ValueError) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1

    # A pointer's lowest bit toggles on every step but the wrap from DEPTH-1 to 0
    # when DEPTH-1 is even; the lap bit toggles on exactly that wrap.
    def steps(bit, lap):
        wraps = transitions(lap)
        return transitions(bit) + (wraps if args.fifo_depth % 2 else 0), wraps * args.fifo_depth

    pushes, push_laps = steps(write_bit, write_lap)
    pops, pop_laps = steps(read_bit, read_lap)

    print(f"Workload run {args.activity}")
    print(f"{workload_ns:.3f} ns at core_clk {period_ns} ns: {cycles:.0f} cycles "
          f"({len(pins)} pins, {skipped} lines of Tcl after the activity skipped)")
    print()
    print("Fraction of the run and core_clk cycles:")
    print(f"{'signal':<44}{'fraction':>10}{'cycles':>10}")

    def row(label, fraction):
        print(f"{label:<44}{fraction:>10.4f}{fraction * cycles:>10.0f}")

    for lane in lanes:
        row(f"{lane.split('$')[0]} (lane busy)", held(lane))
    row("u_wout.m_wt_tvalid (weight output holds data)", held(valid))
    row("m_wt_tvalid port", pins["m_wt_tvalid"][1])
    row("u_wout.popped (FIFO pop, one cycle late)", held(popped))
    for gate in gates:
        row(f"{gate}.ENA", cells[gate]["ENA"][1])
    print()
    print(f"FIFO pushes {pushes:.0f} ({args.fifo_depth} x {push_laps / args.fifo_depth:.0f} laps = {push_laps:.0f}), "
          f"pops {pops:.0f} ({pop_laps:.0f} by laps), of {cycles:.0f} cycles")
    for gate in gates:
        clock_rate = cells[gate]["CLK"][0] if "CLK" in cells[gate] else 0.0
        if clock_rate > 0:
            print(f"{gate}: {cells[gate]['GCLK'][0] / clock_rate:.4f} of the clock edges pass the gate")
    print()

    # ------------------------------------------------------------------
    # Register activity by unit
    # ------------------------------------------------------------------

    core_rate = 2.0 / (period_ns * 1e-9)
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0])
    for name, cell_pins in cells.items():
        if not {"CLK", "D"} <= set(cell_pins) or not ({"QN", "Q"} & set(cell_pins)):
            continue
        entry = units[name.split(".", 1)[0] if "." in name else "(top)"]
        entry[0] += 1
        entry[1] += cell_pins["D"][0]
        entry[2] += cell_pins["CLK"][0]
        entry[3] += cell_pins["D"][0] == 0.0
    if not units:
        print("FAIL  no registers (CLK, D and QN pins) in the activity", file=sys.stderr)
        return 1
    print("Register D toggles against clock pin toggles, by unit (rates in toggles per microsecond):")
    print(f"{'unit':<12}{'registers':>10}{'D rate':>10}{'CLK rate':>10}{'D per cycle':>13}"
          f"{'clock on':>10}{'D still':>9}")
    totals = [0, 0.0, 0.0, 0]
    for unit in sorted(units):
        count, d_rate, clock_rate, still = units[unit]
        totals = [total + value for total, value in zip(totals, units[unit])]
        print(f"{unit:<12}{count:>10}{d_rate / count * 1e-6:>10.2f}{clock_rate / count * 1e-6:>10.1f}"
              f"{2 * d_rate / clock_rate if clock_rate else 0.0:>13.4f}{clock_rate / count / core_rate:>10.3f}{still:>9}")
    count, d_rate, clock_rate, still = totals
    print(f"{'total':<12}{count:>10}{d_rate / count * 1e-6:>10.2f}{clock_rate / count * 1e-6:>10.1f}"
          f"{2 * d_rate / clock_rate:>13.4f}{clock_rate / count / core_rate:>10.3f}{still:>9}")
    print()
    print("D per cycle is D toggles per cycle of the register's own clock; clock on is its clock")
    print("pin rate against free-running core_clk; D still counts registers whose D never toggled.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
