#!/usr/bin/env python3
# ------------------------------------------------------------------
# hold_buffers.py  Hold buffers of a routed netlist by endpoint
# ------------------------------------------------------------------
"""Usage: hold_buffers.py NETLIST [--lef LEF...] [--prefix hold] [--cut-load COPY]

Each hold buffer is classed by the pins that its output reaches, through any
chain of further hold buffers: scan only (SI pins of registers), scan and logic
(SI and any other pin), data pin (D pins of registers only), logic (inputs of
other cells), SRAM (any macro pin) and port. SRAM and port win over the rest.
Pin directions come from the platform LEF views ($FLOW_HOME/platforms/asap7/lef
unless --lef names them).

With --cut-load, the script writes a copy of NETLIST in which the first hold
buffer's output reaches no pin, for the check to refuse.
"""

import argparse
import collections
import re
import sys

from flat_netlist import BUFFER_OR_INVERTER, REGISTER, Netlist, NetlistError

CLASSES = ["scan only", "scan and logic", "data pin", "logic", "SRAM", "port"]


def endpoint_kind(instance, pin):
    if instance is None:
        return "port"
    if instance.master.is_block():
        return "SRAM"
    if REGISTER.match(instance.master.name) and pin in ("SI", "D"):
        return pin
    return "logic"


def buffer_class(kinds):
    if "SRAM" in kinds:
        return "SRAM"
    if "port" in kinds:
        return "port"
    if kinds == {"SI"}:
        return "scan only"
    if "SI" in kinds:
        return "scan and logic"
    if kinds == {"D"}:
        return "data pin"
    return "logic"


def reached(netlist, buffer, is_hold):
    """Endpoints of a hold buffer's output, through chained hold buffers."""
    endpoints = []
    seen = {buffer.name}
    pending = [buffer]
    while pending:
        current = pending.pop()
        outputs = netlist.outputs(current)
        if len(outputs) != 1 or len(netlist.inputs(current)) != 1:
            raise NetlistError(f"{current.name} ({current.master.name}) is not a one-input, one-output cell")
        net = current.pins[outputs[0]]
        loads = netlist.loads.get(net, [])
        if not loads:
            raise NetlistError(f"hold buffer {current.name} drives {net}, which has no load")
        for instance, pin in loads:
            if instance is not None and is_hold(instance):
                if instance.name in seen:
                    raise NetlistError(f"hold buffers loop through {instance.name}")
                seen.add(instance.name)
                pending.append(instance)
            else:
                endpoints.append((instance, pin))
    return endpoints


def beyond(netlist, instance):
    """What a logic endpoint reaches when it is an inverter or buffer, followed through more of them."""
    kinds = set()
    seen = set()
    pending = [instance]
    while pending:
        current = pending.pop()
        if current.name in seen:
            continue
        seen.add(current.name)
        outputs = netlist.outputs(current)
        if not BUFFER_OR_INVERTER.match(current.master.name) or len(outputs) != 1:
            kinds.add("other logic")
            continue
        loads = netlist.loads.get(current.pins[outputs[0]], [])
        if not loads:
            kinds.add("no load")
        for load, pin in loads:
            kind = endpoint_kind(load, pin)
            if kind == "logic":
                pending.append(load)
            else:
                kinds.add(kind)
    return kinds


def cut_load(netlist, buffer, copy):
    """Copy of the netlist with the loads of the buffer's output left open."""
    with open(netlist.path) as handle:
        lines = handle.read().split("\n")
    net = buffer.pins[netlist.outputs(buffer)[0]]
    spelled = re.escape(net) if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", net) else r"\\" + re.escape(net) + r"\s"
    for instance, pin in netlist.loads.get(net, []):
        if instance is None:
            raise NetlistError(f"{net} of {buffer.name} is a port")
        connection = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(\s*" + spelled + r"\s*\)")
        for index in range(instance.line - 1, len(lines)):
            lines[index], found = connection.subn(f".{pin}()", lines[index], count=1)
            if found:
                break
            if ";" in lines[index]:
                raise NetlistError(f"no connection .{pin}({net}) in {instance.name}")
    with open(copy, "w") as handle:
        handle.write("\n".join(lines))
    return net


def table(title, rows, columns, row_names):
    width = max([len(title)] + [len(name) for name in row_names]) + 2
    column_width = max(len(column) for column in columns) + 2
    print(f"{title:<{width}}" + "".join(f"{column:>{column_width}}" for column in columns) + f"{'total':>8}")
    totals = collections.Counter()
    for name in row_names + ["total"]:
        counts = totals if name == "total" else rows.get(name, {})
        print(f"{name:<{width}}" + "".join(f"{counts.get(column, 0):>{column_width}}" for column in columns)
              + f"{sum(counts.values()):>8}")
        if name != "total":
            totals.update(counts)
    print()


def main():
    parser = argparse.ArgumentParser(description="hold buffers by what they reach")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", help="LEF views (default: the platform's)")
    parser.add_argument("--prefix", default="hold", help="instance name of the buffers, before the number")
    parser.add_argument("--cut-load", metavar="COPY", help="write a copy whose first hold buffer drives no load")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, args.lef)
        name_pattern = re.compile(re.escape(args.prefix) + r"\d+$")

        def is_hold(instance):
            return bool(name_pattern.match(instance.name))

        buffers = sorted((instance for instance in netlist.instances.values() if is_hold(instance)),
                         key=lambda instance: instance.name)
        if not buffers:
            raise NetlistError(f"{args.netlist} has no instance named {args.prefix}<N>")
        if args.cut_load:
            net = cut_load(netlist, buffers[0], args.cut_load)
            print(f"{args.cut_load}: the loads of {net}, which {buffers[0].name} drives, are left open")
            return 0

        by_class = collections.defaultdict(collections.Counter)
        by_unit = collections.defaultdict(collections.Counter)
        mixes = collections.Counter()
        logic_beyond = collections.Counter()
        chain_heads = 0
        for buffer in buffers:
            endpoints = reached(netlist, buffer, is_hold)
            kinds = {endpoint_kind(instance, pin) for instance, pin in endpoints}
            group = buffer_class(kinds)
            by_class[group][buffer.master.name] += 1
            units = {"(port)" if instance is None else instance.unit() for instance, _ in endpoints}
            unit = units.pop() if len(units) == 1 else "(several units)"
            by_unit[unit][group] += 1
            mixes[" + ".join(sorted(kinds))] += 1
            if group == "logic":
                further = set()
                for instance, pin in endpoints:
                    if endpoint_kind(instance, pin) == "logic":
                        further |= beyond(netlist, instance)
                logic_beyond[" + ".join(sorted(further))] += 1
            drivers = netlist.drivers.get(buffer.pins[netlist.inputs(buffer)[0]], [])
            chain_heads += not any(instance is not None and is_hold(instance) for instance, _ in drivers)
    except (NetlistError, OSError) as error:
        print(f"FAIL  {error}", file=sys.stderr)
        return 1

    print(f"Hold buffers of {args.netlist}: {len(buffers)} in {chain_heads} chains")
    print()
    cells = sorted({cell for counts in by_class.values() for cell in counts})
    table("class", by_class, cells, CLASSES)
    present = [name for name in CLASSES if any(counts.get(name) for counts in by_unit.values())]
    table("unit of the endpoint", by_unit, present, sorted(by_unit))
    print(f"{'pins reached':<24}{'buffers':>8}")
    for mix, count in mixes.most_common():
        print(f"{mix:<24}{count:>8}")
    print()

    # Logic endpoints that are inverters or buffers, followed on
    print(f"{'logic, past inverters':<24}{'buffers':>8}")
    for mix, count in logic_beyond.most_common():
        print(f"{mix:<24}{count:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
