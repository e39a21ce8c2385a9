#!/usr/bin/env python3
# ------------------------------------------------------------------
# gated_registers.py  Registers behind clock gates, by unit
# ------------------------------------------------------------------
"""Usage: gated_registers.py NETLIST [--lef LEF...]

The clock pin (CLK) of every register is traced back through buffers and
inverters to the output of a clock gate, to a clock port or to a tie cell (a
spare register, whose clock is tied until a metal-only change uses it). A clock
net that ends anywhere else, or nowhere, stops the script.
"""

import argparse
import collections
import re
import sys

from flat_netlist import BUFFER_OR_INVERTER, CLOCK_GATE, REGISTER, Netlist, NetlistError

TIE_CELL = re.compile(r"TIE(LO|HI)x\d+_ASAP7")


def clock_source(netlist, net, start):
    """(kind, name) of the gate, port or tie behind a clock net: kind is gate, port or tied."""
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"the clock of {start} loops at {net}")
        seen.add(net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            raise NetlistError(f"clock net {net} of {start} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        if instance is None:
            return "port", pin
        if CLOCK_GATE.match(instance.master.name):
            return "gate", instance.name
        if TIE_CELL.match(instance.master.name):
            return "tied", "tied"
        inputs = netlist.inputs(instance)
        if not BUFFER_OR_INVERTER.match(instance.master.name) or len(inputs) != 1:
            raise NetlistError(f"the clock of {start} passes {instance.name} ({instance.master.name}), "
                               "which is neither a buffer, an inverter nor a clock gate")
        net = instance.pins[inputs[0]]


def main():
    parser = argparse.ArgumentParser(description="registers behind clock gates")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", help="LEF views (default: the platform's)")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.lef)
        gates = {name: instance for name, instance in netlist.instances.items()
                 if CLOCK_GATE.match(instance.master.name)}
        units = collections.defaultdict(collections.Counter)
        behind = collections.Counter()
        roots = set()
        for instance in netlist.instances.values():
            if not REGISTER.match(instance.master.name):
                continue
            if "CLK" not in instance.pins:
                raise NetlistError(f"register {instance.name} has no clock connection")
            kind, source = clock_source(netlist, instance.pins["CLK"], instance.name)
            counts = units[instance.unit()]
            counts["registers"] += 1
            if kind == "gate":
                counts["gated"] += 1
                behind[source] += 1
            else:
                counts[source] += 1
                roots.add(source)
        if not units:
            raise NetlistError(f"{args.netlist} has no registers")
        gate_rows = []
        for name, gate in sorted(gates.items()):
            for pin in ("CLK", "ENA"):
                if pin not in gate.pins:
                    raise NetlistError(f"clock gate {name} has no {pin} connection")
            kind, root = clock_source(netlist, gate.pins["CLK"], name)
            gate_rows.append((name, gate.master.name, behind[name], gate.pins["ENA"], root))
    except (NetlistError, OSError) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1

    roots = sorted(roots)
    print(f"Registers of {args.netlist} by the source of their clock")
    print()
    print(f"{'unit':<14}{'registers':>10}{'gated':>8}{'ungated':>9}{'gated %':>9}" + "".join(f"{root:>10}" for root in roots))
    totals = collections.Counter()
    for unit in sorted(units):
        counts = units[unit]
        totals.update(counts)
        ungated = counts["registers"] - counts["gated"]
        print(f"{unit:<14}{counts['registers']:>10}{counts['gated']:>8}{ungated:>9}"
              f"{100 * counts['gated'] / counts['registers']:>8.1f}%" + "".join(f"{counts[root]:>10}" for root in roots))
    ungated = totals["registers"] - totals["gated"]
    print(f"{'total':<14}{totals['registers']:>10}{totals['gated']:>8}{ungated:>9}"
          f"{100 * totals['gated'] / totals['registers']:>8.1f}%" + "".join(f"{totals[root]:>10}" for root in roots))
    print()
    print("The ungated columns split by clock port.")
    print()
    print(f"{'clock gate':<44}{'cell':<20}{'registers':>10}  {'clock':<10}enable net")
    for name, cell, count, enable, root in gate_rows:
        print(f"{name:<44}{cell:<20}{count:>10}  {root:<10}{enable}")
    if not gate_rows:
        print("(no clock gates)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
