#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_use.py  Spare cells used and left in a changed layout
# ------------------------------------------------------------------
"""Usage: spare_use.py --def FINAL --patch PATCH [--start START]"""

import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from def_splice import DefError, DefFile  # noqa: E402

SPARE = re.compile(r"^spare_(.+?)_(tielo|flop_tielo|[a-z]+[0-9]*_\d+)$")
TIE_CELLS = ("TIELO",)


def cluster_kind(cluster):
    if re.fullmatch(r"g\d\d_\d", cluster):
        return "grid"
    if cluster.startswith("gap"):
        return "gap"
    return "control"


def net_length(layout, name):
    net = layout.nets.get(name)
    return sum(statement.length() for statement in net.statements) / layout.units if net else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--start", help="start DEF, for the wire that the change added to existing nets")
    args = parser.parse_args()

    try:
        layout = DefFile(args.layout)
        start = DefFile(args.start) if args.start else None
    except DefError as error:
        sys.exit(f"spare_use.py: {error}")
    patch = json.load(open(args.patch))

    pins_of = collections.defaultdict(dict)
    for name, net in layout.nets.items():
        for inst, pin in net.pins:
            pins_of[inst][pin] = name

    # Spares used by the change
    print("Spares used")
    print(f"{'instance':26s} {'cell':22s} {'cluster':9s} {'part':8s} {'role':10s} {'nets':>4s} {'wire um':>8s} "
          f"{'added um':>8s}")
    total = added_total = 0.0
    used = set()
    for item in patch["spares"]:
        name = item["instance"]
        used.add(name)
        nets = sorted(set(pins_of[name].values()))
        wire = sum(net_length(layout, net) for net in nets)
        added = sum(net_length(layout, net) - (net_length(start, net) if net in start.nets else 0.0)
                    for net in nets) if start else float("nan")
        total += wire
        added_total += added
        print(f"{name:26s} {item['cell']:22s} {item['cluster']:9s} {item['part']:8s} {item['role']:10s} "
              f"{len(nets):4d} {wire:8.2f} {added:8.2f}")
        for pin, net in sorted(pins_of[name].items()):
            print(f"    {pin:4s} {net:36s} {net_length(layout, net):8.2f} um")
    print(f"{len(used)} spares; their nets hold {total:.2f} um of wire" +
          (f", {added_total:.2f} um of it added by the change" if start else ""))

    # Spares left
    left_by_cell = collections.Counter()
    left_by_cluster = collections.Counter()
    cells_by_cluster = collections.Counter()
    for name, (master, _) in sorted(layout.placed.items()):
        match = SPARE.match(name)
        if not match or master.startswith(TIE_CELLS):
            continue
        cluster = match.group(1)
        cells_by_cluster[cluster] += 1
        ties = {f"spare_{cluster}_tie", f"spare_{cluster}_flop_tie"}
        nets = pins_of.get(name, {}).values()
        if name in used or any(net not in ties and len(layout.nets[net].pins) > 1 for net in nets):
            continue
        left_by_cell[master] += 1
        left_by_cluster[cluster] += 1

    print("\nSpares left by cell")
    for master, count in sorted(left_by_cell.items()):
        print(f"    {master:26s} {count:4d}")
    print(f"    {'all':26s} {sum(left_by_cell.values()):4d}")

    print("\nSpares left by cluster")
    by_kind = collections.Counter()
    for cluster in sorted(cells_by_cluster, key=lambda name: (cluster_kind(name), name)):
        kind = cluster_kind(cluster)
        by_kind[kind] += left_by_cluster[cluster]
        note = "  (used)" if left_by_cluster[cluster] < cells_by_cluster[cluster] else ""
        print(f"    {cluster:9s} {kind:8s} {left_by_cluster[cluster]:3d} of {cells_by_cluster[cluster]:3d}{note}")
    print("\nSpares left by kind of cluster")
    for kind, count in sorted(by_kind.items()):
        print(f"    {kind:8s} {count:4d}")


if __name__ == "__main__":
    main()
