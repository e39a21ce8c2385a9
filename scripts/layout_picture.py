#!/usr/bin/env python3
# ------------------------------------------------------------------
# layout_picture.py  Unit map and net pictures of a routed layout
# Writes doc/aludra_fpe_units.png (make readme-image).
# ------------------------------------------------------------------
"""Usage: layout_picture.py --lef LEF... --out PNG [--title TEXT] DEF
       layout_picture.py --lef LEF... --out PNG [--title TEXT] --nets FILE [--margin UM] DEF

Standard cells are coloured by the unit that the first part of their instance
name gives. Cells without a unit prefix (buffers added in the layout, top-level
glue) share one neutral colour, and fill, decap and tap cells are left out.
Spare clusters are outlined, and the control clusters carry their unit's name.

With --nets the picture shows the routed wires of the nets listed in FILE (one
name a line, '#' starts a comment) by layer, over a faint view of the cells
around them, and outlines the cells on those nets. Spare cells get their names.
"""

import argparse
import math
import os
import re
import struct
import sys
import time
import zlib

# Numpy's BLAS starts one thread per core when imported, and the picture needs
# none of them.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy

WIDTH = 900
MARGIN = 30
SUPERSAMPLE = 4
SCALE_BAR_UM = 50
SMOOTHING = 3
DENSITY_GAIN = 1.8

WHITE = (255, 255, 255)
INK = (30, 30, 30)
CORE_LINE = (150, 150, 150)
MACRO_FILL = (205, 205, 205)
MACRO_LINE = (70, 70, 70)
NEUTRAL = (150, 150, 150)
TRUNK = (10, 10, 10)
PIN_TICK = (90, 90, 90)
SPARE_LINE = (0, 0, 0)

UNIT_COLOURS = [
    ("u_lane0",    (0, 103, 165)),
    ("g_lane1",    (70, 70, 200)),
    ("u_fft",      (243, 132, 0)),
    ("u_xbar",     (0, 136, 86)),
    ("u_wout",     (190, 0, 50)),
    ("u_cdc",      (135, 86, 146)),
    ("u_framer",   (243, 195, 0)),
    ("u_wstore",   (120, 190, 240)),
    ("u_regs",     (230, 130, 170)),
    ("u_wset_a",   (136, 45, 23)),
    ("u_wset_b",   (141, 182, 0)),
    ("u_seq",      (60, 205, 205)),
    ("u_fbbank",   (210, 0, 210)),
    ("u_rst_core", (226, 88, 34)),
]

MACRO_LABELS = {
    "u_wset_a": "A",
    "u_wset_b": "B",
    "u_wstore": "W",
    "u_fbbank": "F",
}

SKIPPED_MASTERS = ("FILLER", "DECAP", "TAPCELL")
TRUNK_BUFFER_PREFIXES = ("clock_trunk", "clock_tap")
WIRING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ROTATED = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

LEGEND = [(unit, "box", colour) for unit, colour in UNIT_COLOURS] + [
    ("buffers, glue", "box", NEUTRAL),
    ("SRAM macro", "macro", MACRO_FILL),
    ("clock trunk", "line", TRUNK),
]
SPARE_LEGEND = [
    ("spare clusters", "spare", 1),
    ("control spares", "spare", 2),
]
LEGEND_COLUMNS = 4

# Spare cells are spare_CLUSTER_KIND_N, and a control cluster is named after
# its unit without the u_ prefix.
SPARE_NAME = re.compile(r"spare_(g\d+_\d+|gap\d+|[a-z]+)_[a-z0-9_]+$")
SPARE_PADDING = 2
SPARE_MIN_WIDTH = 14
SPARE_MIN_HEIGHT = 10

# Net pictures
NET_MARGIN_UM = 3.0
NET_VIEW_ASPECT = (0.5, 1.0)
MIN_WIRE_PX = 3
VIA_PX = 4
CELL_FILL = (236, 236, 236)
CELL_LINE = (214, 214, 214)
NET_CELL_LINE = (90, 90, 90)
VIA_COLOUR = (20, 20, 20)
LAYER_COLOURS = [
    ("M1", (40, 90, 220)),
    ("M2", (215, 35, 35)),
    ("M3", (20, 150, 60)),
    ("M4", (240, 145, 0)),
]
UPPER_LAYERS = ("M5 and up", (150, 60, 180))
SCALE_STEPS_UM = (1, 2, 5, 10, 20, 50, 100)
TIE_NET = re.compile(r"spare_\w+_tie$")
LABEL_SHIFTS = 12


# ------------------------------------------------------------------
# Font
# ------------------------------------------------------------------

# 5 x 8 glyphs, one hex byte per row with the leftmost pixel in bit 4. The
# last row holds the descenders.
GLYPHS = {
    " ": "0000000000000000", "-": "0000001F00000000", ".": "00000000000C0C00", ":": "000C0C000C0C0000",
    ",": "00000000000C0408", "(": "0204080808040200", ")": "0804020202040800", "/": "0001020408100000",
    "_": "000000000000001F", "0": "0E11131519110E00", "1": "040C040404040E00", "2": "0E11010204081F00",
    "3": "1F02040201110E00", "4": "02060A121F020200", "5": "1F101E0101110E00", "6": "0608101E11110E00",
    "7": "1F01020408080800", "8": "0E11110E11110E00", "9": "0E11110F01020C00", "A": "0E1111111F111100",
    "B": "1E11111E11111E00", "C": "0E11101010110E00", "D": "1C12111111121C00", "E": "1F10101E10101F00",
    "F": "1F10101E10101000", "G": "0E11101711110F00", "H": "1111111F11111100", "I": "0E04040404040E00",
    "J": "0702020202120C00", "K": "1112141814121100", "L": "1010101010101F00", "M": "111B151511111100",
    "N": "1111191513111100", "O": "0E11111111110E00", "P": "1E11111E10101000", "Q": "0E11111115120D00",
    "R": "1E11111E14121100", "S": "0F10100E01011E00", "T": "1F04040404040400", "U": "1111111111110E00",
    "V": "11111111110A0400", "W": "1111111515150A00", "X": "11110A040A111100", "Y": "1111110A04040400",
    "Z": "1F01020408101F00", "a": "00000E010F110F00", "b": "1010161911111E00", "c": "00000E1010110E00",
    "d": "01010D1311110F00", "e": "00000E111F100E00", "f": "0609081C08080800", "g": "00000F11110F010E",
    "h": "1010161911111100", "i": "04000C0404040E00", "j": "020006020202120C", "k": "1010121418141200",
    "l": "0C04040404040E00", "m": "00001A1515111100", "n": "0000161911111100", "o": "00000E1111110E00",
    "p": "00001E11111E1010", "q": "00000F11110F0101", "r": "0000161910101000", "s": "00000E100E011E00",
    "t": "08081C0808090600", "u": "0000111111130D00", "v": "00001111110A0400", "w": "0000111115150A00",
    "x": "0000110A040A1100", "y": "00001111110F010E", "z": "00001F0204081F00",
}
GLYPH_WIDTH = 5
GLYPH_HEIGHT = 8


def glyph_rows(character):
    code = GLYPHS.get(character)
    if code is None:
        raise ValueError(f"no glyph for {character!r}")
    return [int(code[2 * row:2 * row + 2], 16) for row in range(GLYPH_HEIGHT)]


def text_size(text, scale):
    return len(text) * (GLYPH_WIDTH + 1) * scale - scale, GLYPH_HEIGHT * scale


def draw_text(image, x, y, text, colour, scale=2):
    for index, character in enumerate(text):
        left = x + index * (GLYPH_WIDTH + 1) * scale
        for row, bits in enumerate(glyph_rows(character)):
            for column in range(GLYPH_WIDTH):
                if bits & (1 << (GLYPH_WIDTH - 1 - column)):
                    fill(image, left + column * scale, y + row * scale, scale, scale, colour)


# ------------------------------------------------------------------
# Drawing
# ------------------------------------------------------------------

def fill(image, x, y, width, height, colour):
    height_px, width_px = image.shape[:2]
    x0, y0 = max(0, int(x)), max(0, int(y))
    x1, y1 = min(width_px, int(x + width)), min(height_px, int(y + height))
    if x1 > x0 and y1 > y0:
        image[y0:y1, x0:x1] = colour


def outline(image, x0, y0, x1, y1, colour, thickness=1):
    fill(image, x0, y0, x1 - x0, thickness, colour)
    fill(image, x0, y1 - thickness, x1 - x0, thickness, colour)
    fill(image, x0, y0, thickness, y1 - y0, colour)
    fill(image, x1 - thickness, y0, thickness, y1 - y0, colour)


def thick_line(image, start, end, colour, thickness):
    half = thickness / 2.0
    (xa, ya), (xb, yb) = start, end
    if xa == xb or ya == yb:
        x0, x1 = sorted((xa, xb))
        y0, y1 = sorted((ya, yb))
        x0, y0 = round(x0 - half), round(y0 - half)
        x1, y1 = round(x1 + half), round(y1 + half)
        fill(image, x0, y0, x1 - x0, y1 - y0, colour)
        return
    steps = int(max(abs(xb - xa), abs(yb - ya))) + 1
    for step in range(steps + 1):
        x = xa + (xb - xa) * step / steps
        y = ya + (yb - ya) * step / steps
        fill(image, round(x - half), round(y - half), thickness, thickness, colour)


def box_filter(values, size):
    padded = numpy.pad(values, size // 2, mode="edge")
    total = numpy.zeros_like(values)
    for row in range(size):
        for column in range(size):
            total += padded[row:row + values.shape[0], column:column + values.shape[1]]
    return total / (size * size)


def write_png(path, image):
    height, width = image.shape[:2]
    raw = numpy.zeros((height, width * 3 + 1), dtype=numpy.uint8)
    raw[:, 1:] = image.reshape(height, width * 3)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


# ------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------

class Library:
    def __init__(self):
        self.sizes = {}
        self.blocks = set()
        self.layer_types = {}
        self.widths = {}
        self.vias = {}


def read_lefs(paths):
    """Sizes in microns of macros and sites, block macros, layers and vias."""
    library = Library()
    for path in paths:
        with open(path) as handle:
            kind, name = None, None
            for line in handle:
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if kind is None and words[0] in ("MACRO", "SITE", "LAYER", "VIA") and len(words) > 1 \
                        and words[-1] != ";":
                    kind, name = words[0], words[1]
                    if kind == "VIA":
                        library.vias[name] = []
                elif kind is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind, name = None, None
                elif kind in ("MACRO", "SITE") and words[0] == "SIZE" and len(words) >= 4:
                    library.sizes[name] = (float(words[1]), float(words[3]))
                elif kind == "MACRO" and words[0] == "CLASS" and words[1].rstrip(";") == "BLOCK":
                    library.blocks.add(name)
                elif kind == "LAYER" and words[0] == "TYPE":
                    library.layer_types[name] = words[1].rstrip(";")
                elif kind == "LAYER" and words[0] == "WIDTH" and len(words) == 3 and name not in library.widths:
                    library.widths[name] = float(words[1])
                elif kind == "VIA" and words[0] == "LAYER":
                    library.vias[name].append(words[1].rstrip(";"))
    return library


# ------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.units_per_um = None
        self.die = None
        self.rows = []
        self.components = []
        self.pins = []
        self.vias = {}
        self.nets = {}
        self.trunk_buffers = set()
        self.trunk_nets = {}
        self.complete = False


class Wiring:
    def __init__(self):
        self.wires = []
        self.vias = []
        self.patches = []


def parse_points(words):
    points, index = [], 0
    while index < len(words):
        if words[index] == "(":
            points.append((int(words[index + 1]), int(words[index + 2])))
            index += 4
        else:
            index += 1
    return points


def connected_instances(words):
    instances, index = [], 0
    while index < len(words) and words[index] != "+":
        if words[index] == "(":
            instances.append(words[index + 1])
            index += 4
        else:
            index += 1
    return instances


def net_wiring(words, vias=None):
    """Wires, vias and patches of the regular wiring of one net statement.

    vias maps a via name to its cut layer and its two metals. Without it, via
    names are passed over and only the wires are of use.
    """
    wiring = Wiring()
    previous, layer, routed, index = None, None, False, 0
    while index < len(words):
        word = words[index]
        if word == "NEW" or word in WIRING_KEYWORDS and words[index - 1] == "+":
            routed, previous, layer = True, None, words[index + 1]
            index += 2
            continue
        if word == "+" or word == ";":
            routed = False
        elif not routed:
            pass
        elif word == "RECT":
            dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
            wiring.patches.append((layer, previous[0] + dx0, previous[1] + dy0, previous[0] + dx1, previous[1] + dy1))
            index += 7
            continue
        elif word == "VIRTUAL":
            previous = (int(words[index + 2]), int(words[index + 3]))
            index += 5
            continue
        elif word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and (x, y) != previous:
                wiring.wires.append((layer, previous, (x, y)))
            previous = (x, y)
            index = close + 1
            continue
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        elif word == "TAPER" or word in ORIENTATIONS:
            pass
        elif vias is not None:
            if word not in vias:
                raise ValueError(f"net {words[1]} uses via {word}, which no LEF or DEF defines")
            wiring.vias.append((vias[word][0], previous))
            metals = vias[word][1]
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]
        index += 1
    return wiring


def wire_segments(words):
    """Centre lines of the routed wires of one net statement."""
    return [(start, end) for _, start, end in net_wiring(words).wires]


def touches_trunk(layout, name, instances):
    return any(instance in layout.trunk_buffers for instance in instances)


def read_def(path, keep_net=touches_trunk):
    """Reads the die, rows, cells, pins, vias and the nets that keep_net accepts."""
    layout = Layout()
    section = None
    words = []
    net_state = None

    with open(path) as handle:
        for line in handle:

            # Nets that are not kept are skipped line by line, unsplit.
            if net_state == "skip":
                if line.rstrip().endswith(";"):
                    net_state = None
                continue

            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                head = stripped.split(None, 2)
                if head[0] == "UNITS":
                    layout.units_per_um = int(head[2].split()[1])
                elif head[0] == "DIEAREA":
                    points = parse_points(stripped.split())
                    xs = [point[0] for point in points]
                    ys = [point[1] for point in points]
                    layout.die = (min(xs), min(ys), max(xs), max(ys))
                elif head[0] == "ROW":
                    fields = stripped.split()
                    repeat = (int(fields[7]), int(fields[9]), int(fields[11]), int(fields[12])) \
                        if "DO" in fields else (1, 1, 0, 0)
                    layout.rows.append((fields[2], int(fields[3]), int(fields[4])) + repeat)
                elif head[0] in ("VIAS", "COMPONENTS", "PINS", "NETS"):
                    section = head[0]
                elif stripped == "END DESIGN":
                    layout.complete = True
                continue
            if stripped.startswith("END " + section):
                section = None
                continue

            words.extend(stripped.split())

            # Net header: decide from the name and connections whether to keep the net
            if section == "NETS" and net_state is None:
                if "+" not in words and words[-1] != ";":
                    continue
                if not keep_net(layout, words[1], connected_instances(words)):
                    words = []
                    net_state = None if stripped.endswith(";") else "skip"
                    continue
                net_state = "keep"

            if words[-1] != ";":
                continue
            statement, words = words, []
            if section == "VIAS":
                read_via(layout, statement)
            elif section == "COMPONENTS":
                read_component(layout, statement)
            elif section == "PINS":
                read_pin(layout, statement)
            elif section == "NETS":
                net_state = None
                layout.nets[statement[1]] = statement
                if "CLOCK" in statement and statement[statement.index("CLOCK") - 1] == "USE":
                    layout.trunk_nets[statement[1]] = wire_segments(statement)

    if not layout.complete:
        raise ValueError(f"{path}: no END DESIGN, the file is cut short")
    if layout.units_per_um is None or layout.die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return layout


def read_via(layout, words):
    layers = []
    for index, word in enumerate(words):
        if word == "LAYERS":
            layers.extend(words[index + 1:index + 4])
        elif word in ("RECT", "POLYGON") and words[index + 1] not in layers:
            layers.append(words[index + 1])
    layout.vias[words[1]] = layers


def read_component(layout, words):
    name, master = words[1], words[2]
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            index = words.index(keyword)
            x, y = int(words[index + 2]), int(words[index + 3])
            orient = words[index + 5]
            break
    else:
        return
    if name.startswith(TRUNK_BUFFER_PREFIXES):
        layout.trunk_buffers.add(name)
    layout.components.append((name, master, x, y, orient))


def read_pin(layout, words):
    if "SPECIAL" in words or "POWER" in words or "GROUND" in words:
        return
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in words:
            index = words.index(keyword)
            layout.pins.append((words[1], int(words[index + 2]), int(words[index + 3])))
            return


def via_table(library, layout):
    """Cut layer and the two metals of every via that the LEFs and the DEF define."""
    table = {}
    for name, layers in list(library.vias.items()) + list(layout.vias.items()):
        cuts = [layer for layer in layers if library.layer_types.get(layer) == "CUT"]
        metals = [layer for layer in layers if library.layer_types.get(layer) == "ROUTING"]
        if len(cuts) != 1 or len(metals) != 2:
            continue
        table[name] = (cuts[0], metals)
    return table


def cell_box(library, component, units_per_um):
    name, master, x, y, orient = component
    if master not in library.sizes:
        raise ValueError(f"no LEF size for {master} ({name})")
    width_um, height_um = library.sizes[master]
    if orient in ROTATED:
        width_um, height_um = height_um, width_um
    return x, y, x + round(width_um * units_per_um), y + round(height_um * units_per_um)


# ------------------------------------------------------------------
# Unit map
# ------------------------------------------------------------------

def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def macro_label(name):
    parts = name.split(".")
    if parts[0] not in MACRO_LABELS or len(parts) < 3:
        raise ValueError(f"macro {name} has no label")
    return MACRO_LABELS[parts[0]] + parts[1].replace("u_bank", "")


def draw_cells(layout, library, pixels_per_um, die_width, die_height):
    """Returns the die area coloured by unit, and the macro boxes."""
    units_per_um = layout.units_per_um
    die_x0, _, _, die_y1 = layout.die

    # Unit coverage on a finer raster
    fine = pixels_per_um * SUPERSAMPLE / units_per_um
    labels = numpy.zeros((die_height * SUPERSAMPLE, die_width * SUPERSAMPLE), dtype=numpy.uint8)
    unit_index = {unit: index + 1 for index, (unit, _) in enumerate(UNIT_COLOURS)}
    neutral_index = len(UNIT_COLOURS) + 1
    macros = []
    for component in layout.components:
        name, master, x, y, _ = component
        if master.startswith(SKIPPED_MASTERS):
            continue
        _, _, x1, y1 = cell_box(library, component, units_per_um)
        if master in library.blocks:
            macros.append((macro_label(name), x, y, x1, y1))
            continue
        unit = unit_of(name)
        if unit is None:
            index = neutral_index
        elif unit in unit_index:
            index = unit_index[unit]
        else:
            raise ValueError(f"cell {name} belongs to unit {unit}, which has no colour")
        column0 = round((x - die_x0) * fine)
        column1 = round((x1 - die_x0) * fine)
        row0 = round((die_y1 - y1) * fine)
        row1 = round((die_y1 - y) * fine)
        labels[row0:row1, column0:column1] = index

    # Blend each pixel from the share of every unit in its neighbourhood
    palette = numpy.array([WHITE] + [colour for _, colour in UNIT_COLOURS] + [NEUTRAL], dtype=numpy.float64)
    samples = labels.reshape(die_height, SUPERSAMPLE, die_width, SUPERSAMPLE).transpose(0, 2, 1, 3)
    samples = samples.reshape(die_height, die_width, SUPERSAMPLE * SUPERSAMPLE)
    shares = []
    for index in range(1, len(palette)):
        share = (samples == index).mean(axis=2)
        shares.append(box_filter(share, SMOOTHING))
    occupied = sum(shares)
    mean_colour = sum(share[:, :, None] * palette[index + 1] for index, share in enumerate(shares))
    mean_colour /= numpy.maximum(occupied, 1e-9)[:, :, None]

    # Cells are drawn darker than their share of the pixel, so that a region of
    # 50 to 60 % utilization still reads as a solid unit colour.
    strength = numpy.clip(occupied * DENSITY_GAIN, 0, 1)[:, :, None]
    die_pixels = mean_colour * strength + numpy.array(WHITE) * (1 - strength)
    return die_pixels.round().astype(numpy.uint8), macros


def spare_clusters(layout, library):
    """Box around the cells of every spare cluster, and whether it is a control cluster."""
    units = {unit for unit, _ in UNIT_COLOURS}
    clusters = {}
    for component in layout.components:
        name = component[0]
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if match is None:
            raise ValueError(f"spare cell {name} does not name its cluster")
        x0, y0, x1, y1 = cell_box(library, component, layout.units_per_um)
        cluster = match.group(1)
        if cluster in clusters:
            box = clusters[cluster][0]
            x0, y0, x1, y1 = min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1)
        clusters[cluster] = ((x0, y0, x1, y1), "u_" + cluster in units)
    return clusters


def spare_marker(image, left, top, right, bottom, thickness):
    """Black box with a white rim, so that it reads over every unit colour."""
    outline(image, left - 1, top - 1, right + 1, bottom + 1, WHITE, thickness + 2)
    outline(image, left, top, right, bottom, SPARE_LINE, thickness)


def render(layout, library, title):
    units_per_um = layout.units_per_um
    die_x0, die_y0, die_x1, die_y1 = layout.die
    pixels_per_um = (WIDTH - 2 * MARGIN) / ((die_x1 - die_x0) / units_per_um)
    die_width = WIDTH - 2 * MARGIN
    die_height = round((die_y1 - die_y0) / units_per_um * pixels_per_um)

    title_height = GLYPH_HEIGHT * 2
    die_top = 12 + title_height + 16
    scale_top = die_top + die_height + 16
    legend_top = scale_top + title_height + 14
    legend_rows = math.ceil(len(LEGEND) / LEGEND_COLUMNS)
    clusters = spare_clusters(layout, library)
    if clusters:
        legend_rows += 1
    height = legend_top + legend_rows * 24 + 8

    def to_pixel(x, y):
        return (MARGIN + (x - die_x0) / units_per_um * pixels_per_um,
                die_top + (die_y1 - y) / units_per_um * pixels_per_um)

    die_pixels, macros = draw_cells(layout, library, pixels_per_um, die_width, die_height)

    image = numpy.full((height, WIDTH, 3), 255, dtype=numpy.uint8)
    image[die_top:die_top + die_height, MARGIN:MARGIN + die_width] = die_pixels

    # Core and die outlines
    row_boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        site_width, site_height = (round(value * units_per_um) for value in library.sizes[site])
        row_boxes.append((x, y, x + max(count_x - 1, 0) * step_x + site_width,
                          y + max(count_y - 1, 0) * step_y + site_height))
    if row_boxes:
        core_left, core_top = to_pixel(min(box[0] for box in row_boxes), max(box[3] for box in row_boxes))
        core_right, core_bottom = to_pixel(max(box[2] for box in row_boxes), min(box[1] for box in row_boxes))
        outline(image, round(core_left), round(core_top), round(core_right), round(core_bottom), CORE_LINE)
    outline(image, MARGIN - 1, die_top - 1, MARGIN + die_width + 1, die_top + die_height + 1, INK, 2)

    # Macros
    if not macros:
        raise ValueError("no block macros in the DEF")
    for label, x0, y0, x1, y1 in macros:
        left, top = to_pixel(x0, y1)
        right, bottom = to_pixel(x1, y0)
        left, top, right, bottom = round(left), round(top), round(right), round(bottom)
        fill(image, left, top, right - left, bottom - top, MACRO_FILL)
        outline(image, left, top, right, bottom, MACRO_LINE, 2)
        label_width, label_height = text_size(label, 2)
        draw_text(image, (left + right - label_width) // 2, (top + bottom - label_height) // 2, label, INK)

    # Pin ticks on every edge
    tick = 6
    for _, x, y in layout.pins:
        px, py = to_pixel(x, y)
        distances = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        edge = min(distances, key=distances.get)
        if edge == "west":
            fill(image, MARGIN - 1 - tick, round(py), tick, 1, PIN_TICK)
        elif edge == "east":
            fill(image, MARGIN + die_width + 1, round(py), tick, 1, PIN_TICK)
        elif edge == "south":
            fill(image, round(px), die_top + die_height + 1, 1, tick, PIN_TICK)
        else:
            fill(image, round(px), die_top - 1 - tick, 1, tick, PIN_TICK)

    # Spare clusters, at a minimum size so that the small ones still show
    markers = {}
    for cluster, ((x0, y0, x1, y1), control) in clusters.items():
        left, top = to_pixel(x0, y1)
        right, bottom = to_pixel(x1, y0)
        width = max(right - left + 2 * SPARE_PADDING, SPARE_MIN_WIDTH)
        height = max(bottom - top + 2 * SPARE_PADDING, SPARE_MIN_HEIGHT)
        left, top = round((left + right - width) / 2), round((top + bottom - height) / 2)
        markers[cluster] = (left, top, left + round(width), top + round(height))
        spare_marker(image, *markers[cluster], 2 if control else 1)

    # Control clusters are named after their unit
    area = (MARGIN, die_top, MARGIN + die_width, die_top + die_height)
    taken = list(markers.values())
    for cluster, (_, control) in sorted(clusters.items()):
        if control:
            label_width, label_height = text_size(cluster, 1)
            box, _ = place_label(markers[cluster], (label_width + 4, label_height + 2), taken, area)
            taken.append(box)
            fill(image, box[0], box[1], box[2] - box[0], box[3] - box[1], WHITE)
            draw_text(image, box[0] + 2, box[1] + 1, cluster, INK, scale=1)

    # Clock trunk, with a white rim so that it stands out over the cells
    if not any(layout.trunk_nets.values()):
        raise ValueError("no routed clock trunk nets in the DEF")
    for thickness, colour in ((8, WHITE), (4, TRUNK)):
        for segments in layout.trunk_nets.values():
            for start, end in segments:
                thick_line(image, to_pixel(*start), to_pixel(*end), colour, thickness)
    for name, master, x, y, orient in layout.components:
        if name in layout.trunk_buffers:
            width_um, height_um = library.sizes[master]
            px, py = to_pixel(x + width_um * units_per_um / 2, y + height_um * units_per_um / 2)
            fill(image, round(px) - 5, round(py) - 5, 11, 11, WHITE)
            fill(image, round(px) - 3, round(py) - 3, 7, 7, TRUNK)

    draw_text(image, MARGIN, 12, title, INK)
    draw_scale_bar(image, scale_top, MARGIN + die_width, pixels_per_um, SCALE_BAR_UM)
    draw_legend(image, LEGEND, legend_top, die_width)
    if clusters:
        draw_legend(image, SPARE_LEGEND, legend_top + (legend_rows - 1) * 24, die_width)
    return image


def draw_scale_bar(image, top, right, pixels_per_um, length_um):
    bar_length = round(length_um * pixels_per_um)
    bar_text = f"{length_um} um"
    text_width, _ = text_size(bar_text, 2)
    bar_left = right - bar_length
    bar_y = top + GLYPH_HEIGHT
    fill(image, bar_left, bar_y - 1, bar_length, 3, INK)
    fill(image, bar_left, bar_y - 6, 2, 12, INK)
    fill(image, right - 2, bar_y - 6, 2, 12, INK)
    draw_text(image, bar_left - text_width - 10, top, bar_text, INK)


def draw_legend(image, legend, top, width):
    rows = math.ceil(len(legend) / LEGEND_COLUMNS)
    column_width = width // LEGEND_COLUMNS
    for index, (text, kind, colour) in enumerate(legend):
        column, row = divmod(index, rows)
        x = MARGIN + column * column_width
        y = top + row * 24
        if kind == "box":
            fill(image, x, y, 16, 16, colour)
        elif kind == "macro":
            fill(image, x, y, 16, 16, colour)
            outline(image, x, y, x + 16, y + 16, MACRO_LINE, 2)
        elif kind == "spare":
            spare_marker(image, x + 1, y + 3, x + 15, y + 13, colour)
        elif kind == "cell":
            fill(image, x, y + 3, 16, 10, WHITE if colour == SPARE_LINE else CELL_FILL)
            outline(image, x, y + 3, x + 16, y + 13, colour)
        elif kind == "via":
            fill(image, x + 8 - VIA_PX // 2, y + 8 - VIA_PX // 2, VIA_PX, VIA_PX, colour)
        else:
            fill(image, x, y + 6, 16, 4, colour)
        draw_text(image, x + 24, y + 1, text, INK)


# ------------------------------------------------------------------
# Net picture
# ------------------------------------------------------------------

def plain_name(name):
    return name.replace("\\", "")


def read_net_list(path):
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if len(words) > 1:
                raise ValueError(f"{path}:{number}: more than one name on the line")
            if words and plain_name(words[0]) not in names:
                names.append(plain_name(words[0]))
    if not names:
        raise ValueError(f"{path}: no net names")
    return names


def layer_colour(layer):
    return dict(LAYER_COLOURS).get(layer, UPPER_LAYERS[1])


def net_view(bounds, die, margin):
    """Box around the nets with the margin, widened to a readable shape and kept on the die."""
    x0, y0, x1, y1 = bounds[0] - margin, bounds[1] - margin, bounds[2] + margin, bounds[3] + margin
    low, high = NET_VIEW_ASPECT
    width, height = x1 - x0, y1 - y0
    if height < width * low:
        y0, y1 = (y0 + y1 - width * low) / 2, (y0 + y1 + width * low) / 2
    elif height > width * high:
        x0, x1 = (x0 + x1 - height / high) / 2, (x0 + x1 + height / high) / 2
    view = []
    for low_edge, high_edge, die_low, die_high in ((x0, x1, die[0], die[2]), (y0, y1, die[1], die[3])):
        if high_edge - low_edge >= die_high - die_low:
            low_edge, high_edge = die_low, die_high
        elif low_edge < die_low:
            low_edge, high_edge = die_low, high_edge + die_low - low_edge
        elif high_edge > die_high:
            low_edge, high_edge = low_edge - high_edge + die_high, die_high
        view.append((low_edge, high_edge))
    return view[0][0], view[1][0], view[0][1], view[1][1]


def place_label(cell, size, taken, area):
    """Label box beside the cell that overlaps no other box, and whether it was moved off the cell."""
    left, top, right, bottom = cell
    width, height = size
    middle_x, middle_y = (left + right) // 2, (top + bottom) // 2
    candidates = [
        (right + 4, middle_y - height // 2),
        (left - 4 - width, middle_y - height // 2),
        (middle_x - width // 2, top - 4 - height),
        (middle_x - width // 2, bottom + 4),
    ]
    for shift in range(1, LABEL_SHIFTS + 1):
        for sign in (1, -1):
            y = middle_y - height // 2 + sign * shift * (height + 2)
            candidates += [(right + 12, y), (left - 12 - width, y)]
    inside = [(x, y, x + width, y + height) for x, y in candidates
              if x >= area[0] and y >= area[1] and x + width <= area[2] and y + height <= area[3]]
    for index, box in enumerate(inside):
        if not any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
                   for other in taken):
            return box, index >= 4
    x, y = candidates[0]
    return (inside[0] if inside else (x, y, x + width, y + height)), False


def draw_label(image, cell, text, taken, area):
    label_width, label_height = text_size(text, 1)
    box, moved = place_label(cell, (label_width + 4, label_height + 2), taken, area)
    taken.append(box)
    if moved:
        start = ((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)
        end = (box[0] if box[0] > start[0] else box[2], (box[1] + box[3]) / 2)
        thick_line(image, start, end, SPARE_LINE, 1)
    fill(image, box[0], box[1], box[2] - box[0], box[3] - box[1], WHITE)
    outline(image, *box, SPARE_LINE)
    draw_text(image, box[0] + 2, box[1] + 1, text, INK, scale=1)


def render_nets(layout, library, title, margin_um):
    units_per_um = layout.units_per_um
    vias = via_table(library, layout)
    wirings = {name: net_wiring(words, vias) for name, words in layout.nets.items()}
    unrouted = sorted(name for name, wiring in wirings.items() if not wiring.wires and not wiring.vias)
    if unrouted:
        raise ValueError(f"{len(unrouted)} of the nets have no routed wiring: {' '.join(unrouted[:5])}")

    # Cells on the nets, top-level pins aside
    on_nets = {instance for words in layout.nets.values() for instance in connected_instances(words)} - {"PIN"}
    boxes = {}
    for component in layout.components:
        name, master = component[:2]
        if not master.startswith(SKIPPED_MASTERS):
            boxes[name] = (master, cell_box(library, component, units_per_um))

    # View around the wires and the cells on the nets
    xs, ys = [], []
    for wiring in wirings.values():
        for _, start, end in wiring.wires:
            xs += [start[0], end[0]]
            ys += [start[1], end[1]]
        for _, point in wiring.vias:
            xs.append(point[0])
            ys.append(point[1])
    for name in on_nets:
        if name in boxes:
            _, (x0, y0, x1, y1) = boxes[name]
            xs += [x0, x1]
            ys += [y0, y1]
    view_x0, view_y0, view_x1, view_y1 = net_view((min(xs), min(ys), max(xs), max(ys)), layout.die,
                                                  margin_um * units_per_um)

    view_width = WIDTH - 2 * MARGIN
    pixels_per_unit = view_width / (view_x1 - view_x0)
    pixels_per_um = pixels_per_unit * units_per_um
    view_height = round((view_y1 - view_y0) * pixels_per_unit)
    title_height = GLYPH_HEIGHT * 2
    view_top = 12 + title_height + 16
    scale_top = view_top + view_height + 16
    legend_top = scale_top + title_height + 14
    upper = sorted({layer for wiring in wirings.values() for layer, _, _ in wiring.wires}
                   - {layer for layer, _ in LAYER_COLOURS})
    legend = [(layer, "line", colour) for layer, colour in LAYER_COLOURS]
    legend += [(UPPER_LAYERS[0], "line", UPPER_LAYERS[1])] if upper else []
    legend += [("via", "via", VIA_COLOUR), ("cell on a net", "cell", NET_CELL_LINE),
               ("spare cell", "cell", SPARE_LINE)]
    height = legend_top + math.ceil(len(legend) / LEGEND_COLUMNS) * 24 + 8

    def to_pixel(x, y):
        return (MARGIN + (x - view_x0) * pixels_per_unit, view_top + (view_y1 - y) * pixels_per_unit)

    def pixel_box(x0, y0, x1, y1):
        left, top = to_pixel(x0, y1)
        right, bottom = to_pixel(x1, y0)
        return round(left), round(top), max(round(right), round(left) + 1), max(round(bottom), round(top) + 1)

    image = numpy.full((height, WIDTH, 3), 255, dtype=numpy.uint8)
    area = (MARGIN, view_top, MARGIN + view_width, view_top + view_height)

    # Faint cells and macros
    for name, (master, (x0, y0, x1, y1)) in boxes.items():
        if x1 <= view_x0 or x0 >= view_x1 or y1 <= view_y0 or y0 >= view_y1:
            continue
        left, top, right, bottom = pixel_box(x0, y0, x1, y1)
        if master in library.blocks:
            fill(image, left, top, right - left, bottom - top, MACRO_FILL)
            outline(image, left, top, right, bottom, MACRO_LINE, 2)
            label = macro_label(name)
            label_width, label_height = text_size(label, 2)
            left, top = max(left, area[0]), max(top, area[1])
            right, bottom = min(right, area[2]), min(bottom, area[3])
            if right - left > label_width + 8 and bottom - top > label_height + 8:
                draw_text(image, (left + right - label_width) // 2, (top + bottom - label_height) // 2, label, INK)
        elif name.startswith("spare_") and name in on_nets:
            fill(image, left, top, right - left, bottom - top, WHITE)
            outline(image, left, top, right, bottom, SPARE_LINE)
        else:
            fill(image, left, top, right - left, bottom - top, CELL_FILL)
            outline(image, left, top, right, bottom, NET_CELL_LINE if name in on_nets else CELL_LINE)

    # Wires from the lowest layer up, then patches and vias
    order = [layer for layer, _ in LAYER_COLOURS] + upper
    for layer in order:
        colour = layer_colour(layer)
        thickness = max(library.widths.get(layer, 0) * pixels_per_um, MIN_WIRE_PX)
        for wiring in wirings.values():
            for wire_layer, start, end in wiring.wires:
                if wire_layer == layer:
                    thick_line(image, to_pixel(*start), to_pixel(*end), colour, thickness)
            for patch_layer, x0, y0, x1, y1 in wiring.patches:
                if patch_layer == layer:
                    left, top, right, bottom = pixel_box(x0, y0, x1, y1)
                    fill(image, left, top, right - left, bottom - top, colour)
    for wiring in wirings.values():
        for _, point in wiring.vias:
            px, py = to_pixel(*point)
            fill(image, round(px) - VIA_PX // 2, round(py) - VIA_PX // 2, VIA_PX, VIA_PX, VIA_COLOUR)

    # Spare names, from the north-west. A tie net reaches every gate of its
    # cluster, so a spare that only its tie reaches goes without a name, and the
    # tie cell alone is named.
    spares = sorted((name for name in on_nets if name.startswith("spare_") and name in boxes),
                    key=lambda name: (-boxes[name][1][3], boxes[name][1][0]))
    on_logic = {instance for net, words in layout.nets.items() if not TIE_NET.match(net)
                for instance in connected_instances(words)}
    named = [name for name in spares if name.endswith("_tielo") or name in on_logic]
    cells = {name: pixel_box(*boxes[name][1]) for name in spares}
    taken = list(cells.values())
    for name in named:
        draw_label(image, cells[name], name, taken, area)

    # Clip to the view
    fill(image, 0, 0, WIDTH, view_top - 1, WHITE)
    fill(image, 0, view_top + view_height + 1, WIDTH, height, WHITE)
    fill(image, 0, 0, MARGIN - 1, height, WHITE)
    fill(image, MARGIN + view_width + 1, 0, WIDTH, height, WHITE)
    outline(image, MARGIN - 1, view_top - 1, MARGIN + view_width + 1, view_top + view_height + 1, INK, 2)

    draw_text(image, MARGIN, 12, title, INK)
    bar_um = max([step for step in SCALE_STEPS_UM if step * pixels_per_um <= view_width / 4] or [SCALE_STEPS_UM[0]])
    draw_scale_bar(image, scale_top, MARGIN + view_width, pixels_per_um, bar_um)
    draw_legend(image, legend, legend_top, view_width)

    lengths = {}
    for wiring in wirings.values():
        for layer, start, end in wiring.wires:
            lengths[layer] = lengths.get(layer, 0) + abs(end[0] - start[0]) + abs(end[1] - start[1])
    summary = {
        "named": named,
        "view_um": ((view_x1 - view_x0) / units_per_um, (view_y1 - view_y0) / units_per_um),
        "wire_um": {layer: lengths[layer] / units_per_um for layer in order if layer in lengths},
        "vias": sum(len(wiring.vias) for wiring in wirings.values()),
        "cells": len(on_nets),
        "spares": spares,
    }
    return image, summary


# ------------------------------------------------------------------
# Command
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Unit map or net picture of a routed layout as PNG")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--nets", metavar="FILE", help="draw the wires of the nets listed in FILE")
    parser.add_argument("--margin", type=float, default=NET_MARGIN_UM, metavar="UM",
                        help=f"margin around the nets (default {NET_MARGIN_UM} um)")
    args = parser.parse_args()

    start = time.monotonic()
    library = read_lefs(args.lef)
    if args.nets is None:
        layout = read_def(args.def_path)
        image = render(layout, library, args.title)
        write_png(args.out, image)
        print(f"{args.out}: {image.shape[1]} x {image.shape[0]} px, {len(layout.components)} components, "
              f"{len(layout.trunk_nets)} trunk nets, {time.monotonic() - start:.1f} s")
        return

    names = set(read_net_list(args.nets))
    layout = read_def(args.def_path, lambda layout, name, instances: plain_name(name) in names)
    missing = sorted(names - {plain_name(name) for name in layout.nets})
    if missing:
        raise ValueError(f"{len(missing)} nets of {args.nets} are not in {args.def_path}: {' '.join(missing[:5])}")
    image, summary = render_nets(layout, library, args.title, args.margin)
    write_png(args.out, image)
    wire = ", ".join(f"{layer} {length:.1f}" for layer, length in summary["wire_um"].items())
    print(f"{args.out}: {image.shape[1]} x {image.shape[0]} px, {len(layout.nets)} nets in a view of "
          f"{summary['view_um'][0]:.1f} x {summary['view_um'][1]:.1f} um, {time.monotonic() - start:.1f} s")
    print(f"wire (um): {wire}; {summary['vias']} vias; {summary['cells']} cells, "
          f"{len(summary['spares'])} of them spares")
    print(f"named spares: {' '.join(summary['named']) or 'none'}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"layout_picture.py: {error}")
