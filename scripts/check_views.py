#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_views.py  Abstract and timing model against the layout
# ------------------------------------------------------------------
"""Holds the abstract and the timing models of a hand-off set to its layout.

Each corner's model is timed as the one instance of a wrapper, and the block
from its routed netlist and that corner's SPEF, both in OpenROAD with the
revision's functional constraints. --move-pin, --drop-arc and --move-arc write
broken copies for the check to refuse.
"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

TOLERANCE_PS = 5.0
SUPPLY_LAYER = "M9"
OBSTRUCTED_LAYERS = [f"M{index}" for index in range(1, 10)]
TIMEOUT_S = 1800

# Port groups of the interface, as (name, direction, pattern)
PORT_GROUPS = [
    ("s_fwd_* inputs", "input", r"s_fwd_"),
    ("s_fb_* inputs", "input", r"s_fb_"),
    ("m_wt_tready", "input", r"m_wt_tready$"),
    ("s_*_tready outputs", "output", r"s_(fwd|fb)_tready$"),
    ("m_wt_* outputs", "output", r"m_wt_"),
    ("ahb_* inputs", "input", r"ahb_"),
    ("ahb_* outputs", "output", r"ahb_"),
]


# ------------------------------------------------------------------
# Abstract against the DEF
# ------------------------------------------------------------------

def def_pins(path):
    """Pins of a DEF as {name: (use, [(layer, x1, y1, x2, y2)])} in microns, and the die."""
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("END PINS")]
    pins = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0].replace("\\", "")
        use = re.search(r"\+ USE (\S+)", block)
        shapes = []
        for port in re.split(r"\+ PORT", block)[1:]:
            place = re.search(r"(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                raise ValueError(f"pin {name} has orientation {orient}, which the check does not turn")
            for layer, *box in re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x1, y1, x2, y2 = (int(v) for v in box)
                shapes.append((layer, (x + x1) / units, (y + y1) / units, (x + x2) / units, (y + y2) / units))
        pins[name] = (use.group(1) if use else "SIGNAL", sorted(shapes))
    return pins, die


def lef_macro(path):
    """Pins, obstructions and size of the one macro of an abstract."""
    text = Path(path).read_text()
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        use = re.search(r"USE (\S+) ;", body)
        layer = None
        shapes = []
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer,) + tuple(float(v) for v in words[-4:]))
        pins[name] = (use.group(1) if use else "SIGNAL", sorted(shapes))
    obstructions = {}
    start = re.search(r"^\s*OBS\s*$", text, re.M)
    if start:
        layer = None
        for line in text[start.end():].splitlines():
            words = line.replace(";", " ").split()
            if words == ["END"]:
                break
            if words[:1] == ["LAYER"]:
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif words[:1] == ["RECT"]:
                obstructions[layer].append(tuple(float(v) for v in words[-4:]))
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    return pins, obstructions, (float(size.group(1)), float(size.group(2))) if size else None


def edge_of(shape, die):
    _, x1, y1, x2, y2 = shape
    near = 0.001
    if x1 <= die[0] + near:
        return "west"
    if x2 >= die[2] - near:
        return "east"
    if y1 <= die[1] + near:
        return "south"
    if y2 >= die[3] - near:
        return "north"
    return "inside"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_abstract(lef_path, def_path):
    """Findings of the abstract against the DEF, and a summary of what it holds."""
    findings = []
    layout, die = def_pins(def_path)
    pins, obstructions, size = lef_macro(lef_path)
    if size is None or abs(size[0] - (die[2] - die[0])) > 0.001 or abs(size[1] - (die[3] - die[1])) > 0.001:
        findings.append(f"abstract size {size} is not the die {die[2] - die[0]:.3f} by {die[3] - die[1]:.3f}")

    for name in sorted(set(layout) - set(pins)):
        findings.append(f"{name} is missing from the abstract")
    for name in sorted(set(pins) - set(layout)):
        findings.append(f"{name} is in the abstract but not in the layout")

    counts = {}
    for name in sorted(set(layout) & set(pins)):
        use, shapes = layout[name]
        lef_use, lef_shapes = pins[name]
        if use in ("POWER", "GROUND"):
            if lef_use != use:
                findings.append(f"{name} is USE {lef_use} in the abstract, {use} in the layout")
            off_layer = [s for s in lef_shapes if s[0] != SUPPLY_LAYER]
            straps = [s for s in shapes if s[0] == SUPPLY_LAYER]
            if off_layer or not lef_shapes:
                findings.append(f"{name} has shapes off {SUPPLY_LAYER} or none")
            if not same_shapes(straps, lef_shapes):
                findings.append(f"{name} has {len(lef_shapes)} shapes in the abstract, the layout {len(straps)} {SUPPLY_LAYER} straps")
            counts[f"{name} {SUPPLY_LAYER}"] = len(lef_shapes)
            continue
        if not lef_shapes:
            findings.append(f"{name} has no shape in the abstract")
            continue
        edge, lef_edge = edge_of(shapes[0], die), edge_of(lef_shapes[0], die)
        layer, lef_layer = shapes[0][0], lef_shapes[0][0]
        if lef_edge != edge or lef_layer != layer:
            findings.append(f"{name} is on the {lef_edge} edge on {lef_layer} in the abstract, "
                            f"on the {edge} edge on {layer} in the layout")
        elif not same_shapes(shapes, lef_shapes):
            findings.append(f"{name} has other shapes in the abstract than in the layout")
        counts[f"{lef_edge} {lef_layer}"] = counts.get(f"{lef_edge} {lef_layer}", 0) + 1

    for layer in OBSTRUCTED_LAYERS:
        if not obstructions.get(layer):
            findings.append(f"no obstruction on {layer}")
    blocked = 0
    for name, (_, shapes) in pins.items():
        for layer, *box in shapes:
            if any(overlaps(box, obstruction) for obstruction in obstructions.get(layer, [])):
                blocked += 1
                if blocked <= 3:
                    findings.append(f"{name} lies under an obstruction on {layer}")
    if blocked > 3:
        findings.append(f"{blocked - 3} more pin shapes lie under obstructions")
    return findings, counts, sorted(obstructions)


def same_shapes(first, second):
    if len(first) != len(second):
        return False
    return all(a[0] == b[0] and max(abs(p - q) for p, q in zip(a[1:], b[1:])) <= 0.0005
               for a, b in zip(sorted(first), sorted(second)))


# ------------------------------------------------------------------
# Timing model against the block
# ------------------------------------------------------------------

def reference_arrivals(table_path, corner):
    """{clock: (early, late)} at the budgets' reference registers, from the insertion table."""
    found = {}
    for line in Path(table_path).read_text().splitlines():
        words = line.split()
        if len(words) == 9 and words[1] == corner and re.fullmatch(r"[\d.]+", words[-1]):
            found[words[0]] = (float(words[7]), float(words[8]))
    if not found:
        raise ValueError(f"no {corner} row in {table_path}")
    return found


def netlist_ports(netlist):
    """The top module's header and port declarations, in order."""
    with open(netlist) as handle:
        head = handle.read(400000)
    module = re.search(r"^module (\S+)\s*\((.*?)\);", head, re.M | re.S)
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+)\s*;", head[module.end():], re.M)
    return module.group(1), declarations


def write_wrapper(netlist, path):
    top, declarations = netlist_ports(netlist)
    names = [name for _, _, name in declarations]
    lines = [f"module {top}_wrapper ({', '.join(names)});"]
    lines += [" ".join(["  " + direction] + ([width.strip()] if width else []) + [name + ";"])
              for direction, width, name in declarations]
    lines.append(f"  {top} u_{top} ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")
    return f"{top}_wrapper"


def run_timer(environment, result, log, threads):
    environment = dict(os.environ, **environment, VIEW_RESULT=str(result))
    script = Path(__file__).with_name("check_views.tcl")
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)]
    Path(result).unlink(missing_ok=True)
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            return None, f"timer did not finish within {TIMEOUT_S} s, see {log}"
    if code != 0 or not Path(result).exists():
        return None, f"timer stopped (exit {code}), see {log}"
    lines = Path(result).read_text().splitlines()
    if not lines or lines[-1] != "END":
        return None, f"timer result {result} is cut short"
    ports = {}
    notes = []
    for line in lines[:-1]:
        words = line.split()
        if words[0] == "port" and len(words) == 5:
            ports[words[1]] = (words[2], parse_slack(words[3]), parse_slack(words[4]))
        elif words[0] == "annotation" and len(words) == 3:
            notes.append(line)
        else:
            return None, f"unread line in {result}: {line}"
    return (ports, notes), None


def parse_slack(word):
    return None if word == "none" else float(word)


def group_slacks(ports):
    """{group: {side: (worst slack, ports timed, ports)}}"""
    summary = {}
    for name, direction, pattern in PORT_GROUPS:
        members = {port: value for port, value in ports.items()
                   if value[0] == direction and re.match(pattern, port)}
        entry = {}
        for index, side in ((1, "setup"), (2, "hold")):
            slacks = [value[index] for value in members.values() if value[index] is not None]
            entry[side] = (min(slacks) if slacks else None, len(slacks), len(members))
        summary[name] = entry
    return summary


def cache_key(paths, extra):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        digest.update(str(path).encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 22), b""):
                digest.update(block)
    return digest.hexdigest()


def corner_spef(args, corner):
    """The first SPEF of the corner in the parasitics folders."""
    name = f"{args.design}_{corner}.spef"
    for folder in args.parasitics or [args.set]:
        if (Path(folder) / name).exists():
            return Path(folder) / name
    raise ValueError(f"no {name} in {' or '.join(args.parasitics or [args.set])}")


def block_timing(args, work, corner, libs):
    """The block's own port slacks at one corner, reused while its inputs are unchanged."""
    netlist = Path(args.set) / f"{args.design}.v"
    spef = corner_spef(args, corner)
    sources = [netlist, spef, Path(args.func_sdc), Path(__file__).with_name("check_views.tcl")]
    sources += sorted(Path(args.func_sdc).resolve().parent.glob("*.sdc"))
    sources += sorted(Path(args.constraints).glob("*.sdc"))
    key = cache_key(sources, " ".join(libs + args.lefs))
    result = work / f"block_ports_{corner}.txt"
    stamp = work / f"block_ports_{corner}.key"
    if result.exists() and stamp.exists() and stamp.read_text() == key:
        lines = result.read_text().splitlines()
        if lines and lines[-1] == "END":
            return parse_cached(lines), None
    stamp.unlink(missing_ok=True)
    outcome, error = run_timer({"VIEW_DESIGN": "block", "VIEW_LIBS": " ".join(libs), "VIEW_NETLIST": str(netlist),
                                "VIEW_LEFS": " ".join(args.lefs),
                                "VIEW_TOP": args.design, "VIEW_SPEF": str(spef), "VIEW_SDC": args.func_sdc},
                               result, work / f"block_{corner}.log", args.threads)
    if outcome:
        stamp.write_text(key)
    return outcome, error


def parse_cached(lines):
    ports = {}
    notes = []
    for line in lines[:-1]:
        words = line.split()
        if words[0] == "port":
            ports[words[1]] = (words[2], parse_slack(words[3]), parse_slack(words[4]))
        else:
            notes.append(line)
    return ports, notes


def model_timing(args, work, corner, model, lef):
    netlist = Path(args.set) / f"{args.design}.v"
    wrapper = work / "wrapper.v"
    top = write_wrapper(netlist, wrapper)
    arrivals = reference_arrivals(Path(args.set) / "clock_insertion.txt", corner)
    reference = " ".join(f"{clock} {early} {late}" for clock, (early, late) in sorted(arrivals.items()))
    return run_timer({"VIEW_DESIGN": "model", "VIEW_LIBS": " ".join([str(model)] + args.sram_libs),
                      "VIEW_LEFS": " ".join(args.lefs[:1] + [str(lef)]),
                      "VIEW_NETLIST": str(wrapper), "VIEW_TOP": top, "VIEW_SDC": args.func_sdc,
                      "VIEW_REFERENCE": reference},
                     work / f"model_ports_{Path(model).stem}.txt", work / f"model_{Path(model).stem}.log", args.threads)


def check_model(args, work, corner, libs, model, lef):
    findings = []
    rows = []
    block, error = block_timing(args, work, corner, libs)
    if error:
        return [f"block timing: {error}"], rows
    ports, notes = block
    annotation = [note.split() for note in notes if note.startswith("annotation ")]
    if not annotation:
        findings.append("the block's parasitic annotation was not reported")
    elif annotation[0][1] != "0":
        findings.append(f"the SPEF leaves {annotation[0][1]} loaded drivers of the block unannotated")
    wrapped, error = model_timing(args, work, corner, model, lef)
    if error:
        return [f"model timing: {error}"], rows
    model_ports, _ = wrapped

    block_groups = group_slacks(ports)
    model_groups = group_slacks(model_ports)
    for name, _, _ in PORT_GROUPS:
        for side in ("setup", "hold"):
            block_slack, block_timed, block_count = block_groups[name][side]
            model_slack, model_timed, model_count = model_groups[name][side]
            verdict = "ok"
            if block_slack is None or model_slack is None:
                verdict = "missing"
                findings.append(f"{name} {side}: no timed port in the {'block' if block_slack is None else 'model'}")
            elif block_timed != model_timed or block_count != model_count:
                verdict = "ports"
                findings.append(f"{name} {side}: {model_timed} of {model_count} ports timed in the model, "
                                f"{block_timed} of {block_count} in the block")
            elif abs(model_slack - block_slack) > args.tolerance:
                verdict = "off"
                findings.append(f"{name} {side}: model {model_slack:.2f} ps, block {block_slack:.2f} ps")
            rows.append((name, side, block_count, block_timed, model_timed, block_slack, model_slack, verdict))
    return findings, rows


def format_slack(value):
    return "-" if value is None else f"{value:.2f}"


# ------------------------------------------------------------------
# Broken copies
# ------------------------------------------------------------------

def move_pin(lef_in, pin, edge, lef_out):
    """Copy of an abstract with one pin mirrored onto the opposite edge."""
    text = Path(lef_in).read_text()
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    block = re.search(rf"^\s*PIN {re.escape(pin)}\n.*?^\s*END {re.escape(pin)}\s*$", text, re.M | re.S)
    if not block:
        sys.exit(f"check_views: no pin {pin} in {lef_in}")

    def mirror(match):
        x1, y1, x2, y2 = (float(v) for v in match.groups())
        if edge in ("east", "west"):
            x1, x2 = width - x2, width - x1
        else:
            y1, y2 = height - y2, height - y1
        return f"RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;"

    moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", mirror, block.group(0))
    Path(lef_out).write_text(text[:block.start()] + moved + text[block.end():])


def edit_arcs(lib_in, pin, related, edit, lib_out):
    """Copy of a timing model with the timing groups from one related pin to one pin
    passed through edit, which returns the new text of a group or None to drop it.
    Returns the number of groups that edit changed or dropped."""
    lines = Path(lib_in).read_text().splitlines(keepends=True)
    out = []
    index = 0
    inside = False
    changed = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if stripped.startswith("pin(") or stripped.startswith("pin ("):
            inside = re.search(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped).group(1) == pin
        if inside and stripped.startswith("timing()"):
            depth = 0
            group = []
            while True:
                group.append(lines[index])
                depth += lines[index].count("{") - lines[index].count("}")
                index += 1
                if depth == 0:
                    break
            text = "".join(group)
            if re.search(rf'related_pin\s*:\s*"{re.escape(related)}"', text):
                edited = edit(text)
                if edited != text:
                    changed += 1
                if edited is not None:
                    out.append(edited)
                continue
            out.append(text)
            continue
        out.append(line)
        index += 1
    Path(lib_out).write_text("".join(out))
    return changed


def drop_arc(lib_in, pin, related, lib_out):
    """Copy of a timing model without the arcs from one related pin to one pin."""
    dropped = edit_arcs(lib_in, pin, related, lambda text: None, lib_out)
    if not dropped:
        sys.exit(f"check_views: no arc from {related} to {pin} in {lib_in}")
    print(f"check_views: dropped {dropped} timing groups from {related} to {pin}")


def move_arc(lib_in, pin, related, timing_type, shift, lib_out):
    """Copy of a timing model with the delay or constraint tables of one kind of arc
    from one related pin to one pin moved by shift, in the model's time unit."""
    def shifted(match):
        numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                         lambda number: f"{float(number.group(0)) + shift:g}", match.group(2))
        return match.group(1) + numbers

    def edit(text):
        if not re.search(rf"timing_type\s*:\s*{re.escape(timing_type)}\s*;", text):
            return text
        return re.sub(r"((?:rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\([^)]*\)\s*\{\s*values\s*\()"
                      r"([^)]*)", shifted, text)

    moved = edit_arcs(lib_in, pin, related, edit, lib_out)
    if not moved:
        sys.exit(f"check_views: no {timing_type} arc from {related} to {pin} in {lib_in}")
    print(f"check_views: moved {moved} {timing_type} groups from {related} to {pin} by {shift:g}")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--set", help="hand-off folder of one revision")
    parser.add_argument("--revision", default="")
    parser.add_argument("--design", default="aludra_fpe")
    parser.add_argument("--corner", nargs="+", action="append", default=[], metavar=("CORNER", "LIB"),
                        help="a corner and its Liberty, for the block; once for each corner to check")
    parser.add_argument("--parasitics", nargs="+", default=[],
                        help="folders searched in order for each corner's SPEF (default: the set)")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--func-sdc")
    parser.add_argument("--constraints", help="folder of the base constraints")
    parser.add_argument("--lefs", nargs="+", default=[], help="technology and cell LEF, for the block")
    parser.add_argument("--sram-libs", nargs="+", default=[], help="SRAM Liberty, for the wrapper's derates")
    parser.add_argument("--lef", help="abstract to check in place of the set's own")
    parser.add_argument("--model", nargs=2, action="append", default=[], metavar=("CORNER", "LIB"),
                        help="timing model of a corner to check in place of the set's own")
    parser.add_argument("--work", help="folder for the timer's scripts, logs and results")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PS)
    parser.add_argument("--move-pin", nargs=4, metavar=("PIN", "EDGE", "IN", "OUT"))
    parser.add_argument("--drop-arc", nargs=4, metavar=("PIN", "RELATED", "IN", "OUT"))
    parser.add_argument("--move-arc", nargs=6, metavar=("PIN", "RELATED", "TYPE", "PS", "IN", "OUT"))
    args = parser.parse_args()

    if args.move_pin:
        move_pin(args.move_pin[2], args.move_pin[0], args.move_pin[1], args.move_pin[3])
        return 0
    if args.drop_arc:
        drop_arc(args.drop_arc[2], args.drop_arc[0], args.drop_arc[1], args.drop_arc[3])
        return 0
    if args.move_arc:
        pin, related, timing_type, shift, lib_in, lib_out = args.move_arc
        move_arc(lib_in, pin, related, timing_type, float(shift), lib_out)
        return 0
    for option in ("set", "def_file", "func_sdc", "constraints", "work"):
        if not getattr(args, option):
            parser.error(f"--{option.replace('_', '-')} is needed")
    corners = {}
    for corner, *libs in args.corner:
        if not libs or corner in corners:
            parser.error(f"--corner {corner} needs its Liberty, once")
        corners[corner] = libs
    if not corners:
        parser.error("--corner is needed")
    replaced = dict(args.model)
    for corner in replaced:
        if corner not in corners:
            parser.error(f"--model {corner} names a corner that is not checked")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    lef = Path(args.lef or Path(args.set) / f"{args.design}.lef")
    models = {corner: Path(replaced.get(corner) or Path(args.set) / f"{args.design}_{corner}.lib")
              for corner in corners}
    findings = []
    for path in [lef, *models.values(), Path(args.def_file), Path(args.func_sdc),
                 Path(args.set) / "clock_insertion.txt"]:
        if not path.exists():
            findings.append(f"{path} is missing")
    if findings:
        for finding in findings:
            print(f"FAIL {finding}")
        print(f"RESULT FAIL views of {args.revision or args.set}")
        return 1

    print(f"Views of {args.revision or args.set}: {lef.name} and {' '.join(model.name for model in models.values())}")
    try:
        lef_findings, counts, layers = check_abstract(lef, args.def_file)
    except (ValueError, AttributeError) as error:
        lef_findings, counts, layers = [f"abstract could not be read: {error}"], {}, []
    print("abstract pins (edge and layer, supplies): "
          + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))
    print("abstract obstructions: " + " ".join(layers))
    findings += [f"abstract: {finding}" for finding in lef_findings]

    for corner, libs in corners.items():
        try:
            model_findings, rows = check_model(args, work, corner, libs, models[corner], lef)
        except (ValueError, AttributeError, OSError) as error:
            model_findings, rows = [f"model check could not run: {error}"], []
        findings += [f"model {corner}: {finding}" for finding in model_findings]

        print(f"\nWorst slack by port group at {corner}, {models[corner].name}, ps (tolerance {args.tolerance:g}):")
        print(f"{'group':<20} {'check':<6} {'ports':>5} {'timed':>11} {'block':>9} {'model':>9} {'diff':>7}  verdict")
        largest = {}
        for name, side, count, block_timed, model_timed, block_slack, model_slack, verdict in rows:
            diff = "-"
            if block_slack is not None and model_slack is not None:
                diff = f"{model_slack - block_slack:+.2f}"
                largest[side] = max(largest.get(side, 0.0), abs(model_slack - block_slack))
            print(f"{name:<20} {side:<6} {count:>5} {f'{block_timed} / {model_timed}':>11} "
                  f"{format_slack(block_slack):>9} {format_slack(model_slack):>9} {diff:>7}  {verdict}")
        print(f"largest difference at {corner}: "
              + ", ".join(f"{side} {largest[side]:.2f} ps" if side in largest else f"{side} -"
                          for side in ("setup", "hold")))

    print()
    for finding in findings:
        print(f"FAIL {finding}")
    if findings:
        print(f"RESULT FAIL views of {args.revision or args.set}: {len(findings)} findings")
        return 1
    print(f"RESULT PASS views of {args.revision or args.set}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
