#!/usr/bin/env python3
# ------------------------------------------------------------------
# abstract_obs.py  Openings around pins in a block abstract
# ------------------------------------------------------------------
"""Rewrite the obstructions of a block abstract so that every pin can be reached.

The router's abstract blocks each layer in use over the whole die, pins included.
Each pin shape is cut out of the obstruction on its layer, grown by two routing
pitches and clipped to the die, so that a wire of the top level can land on it.
"""

import argparse
import re
import sys
from pathlib import Path

CLEARANCE_PITCHES = 2


def layer_pitches(tech_lef):
    """Routing pitch of each layer of the technology LEF, in database units."""
    pitches = {}
    layer = None
    for line in Path(tech_lef).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        elif words[0] == "PITCH" and layer:
            pitches[layer] = float(words[1])
    return pitches


def to_dbu(value, dbu):
    return round(float(value) * dbu)


def subtract(box, holes):
    """Pieces of box left once the holes are taken out, as few rectangles."""
    x1, y1, x2, y2 = box
    cuts = sorted({x1, x2} | {min(max(h[0], x1), x2) for h in holes} | {min(max(h[2], x1), x2) for h in holes})
    pieces = []
    open_pieces = {}
    for left, right in zip(cuts, cuts[1:]):
        if right <= left:
            continue
        covered = sorted((h[1], h[3]) for h in holes if h[0] <= left and h[2] >= right and h[3] > y1 and h[1] < y2)
        spans = []
        bottom = y1
        for low, high in covered:
            if low > bottom:
                spans.append((bottom, min(low, y2)))
            bottom = max(bottom, high)
        if bottom < y2:
            spans.append((bottom, y2))
        still_open = {}
        for span in spans:
            start = open_pieces.get(span, left)
            still_open[span] = start
        for span, start in open_pieces.items():
            if span not in still_open:
                pieces.append((start, span[0], left, span[1]))
        open_pieces = still_open
    for span, start in open_pieces.items():
        pieces.append((start, span[0], x2, span[1]))
    return pieces


def parse_abstract(text, dbu):
    """Die size, pin shapes by layer and the span of the OBS section."""
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        sys.exit("abstract_obs: the abstract has no SIZE")
    die = (0, 0, to_dbu(size.group(1), dbu), to_dbu(size.group(2), dbu))

    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.setdefault(layer, []).append(tuple(to_dbu(v, dbu) for v in words[-4:]))

    start = re.search(r"^\s*OBS\s*$", text, re.M)
    if not start:
        sys.exit("abstract_obs: the abstract has no OBS section")
    end = re.compile(r"^\s*END\s*$", re.M).search(text, start.end())
    if not end:
        sys.exit("abstract_obs: the OBS section does not end")
    return die, pins, start, end


def parse_obstructions(section, dbu):
    layers = []
    for line in section.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layers.append((words[1], []))
        elif words[:1] == ["RECT"]:
            if not layers:
                sys.exit("abstract_obs: a RECT before any LAYER in OBS")
            layers[-1][1].append(tuple(to_dbu(v, dbu) for v in words[-4:]))
    return layers


def format_um(value, dbu):
    text = f"{value / dbu:.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("lef", help="abstract, rewritten in place")
    args = parser.parse_args()

    text = Path(args.lef).read_text()
    units = re.search(r"DATABASE MICRONS\s+(\d+)", text)
    dbu = int(units.group(1)) if units else 1000
    pitches = layer_pitches(args.tech_lef)
    die, pins, start, end = parse_abstract(text, dbu)
    obstructions = parse_obstructions(text[start.end():end.start()], dbu)

    lines = ["  OBS"]
    opened = 0
    for layer, boxes in obstructions:
        shapes = pins.get(layer, [])
        if shapes:
            if layer not in pitches:
                sys.exit(f"abstract_obs: no pitch for pin layer {layer} in {args.tech_lef}")
            grow = round(CLEARANCE_PITCHES * pitches[layer] * dbu)
            holes = [(max(x1 - grow, die[0]), max(y1 - grow, die[1]), min(x2 + grow, die[2]), min(y2 + grow, die[3]))
                     for x1, y1, x2, y2 in shapes]
            boxes = [piece for box in boxes for piece in subtract(box, holes)]
            opened += len(shapes)
        lines.append(f"    LAYER {layer} ;")
        for x1, y1, x2, y2 in boxes:
            lines.append("     RECT  " + " ".join(format_um(v, dbu) for v in (x1, y1, x2, y2)) + " ;")
    lines.append("  END")

    head = text[:start.start()]
    tail = text[end.end():]
    Path(args.lef).write_text(head + "\n".join(lines) + tail)
    print(f"abstract_obs: {opened} pin shapes opened in the obstructions of {len(obstructions)} layers")


if __name__ == "__main__":
    main()
