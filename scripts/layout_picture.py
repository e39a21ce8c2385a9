#!/usr/bin/env python3
# ------------------------------------------------------------------
# layout_picture.py  Unit map of a routed layout as PNG
# Writes doc/aludra_fpe_units.png (make readme-image).
# ------------------------------------------------------------------
"""Usage: layout_picture.py --lef LEF... --out PNG [--title TEXT] DEF

Standard cells are coloured by the unit that the first part of their instance
name gives. Cells without a unit prefix (buffers added in the layout, top-level
glue) share one neutral colour, and fill, decap and tap cells are left out.
"""

import argparse
import math
import os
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

UNIT_COLOURS = [
    ("u_lane0",    (0, 103, 165)),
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

LEGEND = [(unit, "box", colour) for unit, colour in UNIT_COLOURS] + [
    ("buffers, glue", "box", NEUTRAL),
    ("SRAM macro", "macro", MACRO_FILL),
    ("clock trunk", "line", TRUNK),
]
LEGEND_COLUMNS = 4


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

def read_lefs(paths):
    """Returns the size in microns of every macro and site, and the block macros."""
    sizes, blocks = {}, set()
    for path in paths:
        with open(path) as handle:
            name = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    name = words[1]
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and words[1].rstrip(";") == "BLOCK":
                    blocks.add(name)
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, blocks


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
        self.trunk_buffers = set()
        self.trunk_nets = {}
        self.complete = False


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


def wire_segments(words):
    """Centre lines of the routed wires of one net statement."""
    segments, previous, wiring, index = [], None, False, 0
    while index < len(words):
        word = words[index]
        if word == "NEW" or word in WIRING_KEYWORDS and words[index - 1] == "+":
            wiring, previous = True, None
            index += 2
            continue
        if word == "+":
            wiring = False
        elif wiring and word == "RECT":
            index += 7
            continue
        elif wiring and word == "VIRTUAL":
            previous = (int(words[index + 2]), int(words[index + 3]))
            index += 5
            continue
        elif wiring and word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and (x, y) != previous:
                segments.append((previous, (x, y)))
            previous = (x, y)
            index = close + 1
            continue
        index += 1
    return segments


def read_def(path):
    layout = Layout()
    section = None
    words = []
    net_state = None

    with open(path) as handle:
        for line in handle:

            # Nets outside the trunk are skipped line by line, unsplit.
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
                elif head[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = head[0]
                elif stripped == "END DESIGN":
                    layout.complete = True
                continue
            if stripped.startswith("END " + section):
                section = None
                continue

            words.extend(stripped.split())

            # Net header: decide from the connections whether to keep the net
            if section == "NETS" and net_state is None:
                if "+" not in words and words[-1] != ";":
                    continue
                instances = connected_instances(words)
                if not any(name in layout.trunk_buffers for name in instances):
                    words = []
                    net_state = None if stripped.endswith(";") else "skip"
                    continue
                net_state = "keep"

            if words[-1] != ";":
                continue
            statement, words = words, []
            if section == "COMPONENTS":
                read_component(layout, statement)
            elif section == "PINS":
                read_pin(layout, statement)
            elif section == "NETS":
                net_state = None
                if "CLOCK" in statement and statement[statement.index("CLOCK") - 1] == "USE":
                    layout.trunk_nets[statement[1]] = wire_segments(statement)

    if not layout.complete:
        raise ValueError(f"{path}: no END DESIGN, the file is cut short")
    if layout.units_per_um is None or layout.die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return layout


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


# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def macro_label(name):
    parts = name.split(".")
    if parts[0] not in MACRO_LABELS or len(parts) < 3:
        raise ValueError(f"macro {name} has no label")
    return MACRO_LABELS[parts[0]] + parts[1].replace("u_bank", "")


def draw_cells(layout, sizes, blocks, pixels_per_um, die_width, die_height):
    """Returns the die area coloured by unit, and the macro boxes."""
    units_per_um = layout.units_per_um
    die_x0, _, _, die_y1 = layout.die

    # Unit coverage on a finer raster
    fine = pixels_per_um * SUPERSAMPLE / units_per_um
    labels = numpy.zeros((die_height * SUPERSAMPLE, die_width * SUPERSAMPLE), dtype=numpy.uint8)
    unit_index = {unit: index + 1 for index, (unit, _) in enumerate(UNIT_COLOURS)}
    neutral_index = len(UNIT_COLOURS) + 1
    macros = []
    for name, master, x, y, orient in layout.components:
        if master.startswith(SKIPPED_MASTERS):
            continue
        if master not in sizes:
            raise ValueError(f"no LEF size for {master} ({name})")
        width_um, height_um = sizes[master]
        if orient in ROTATED:
            width_um, height_um = height_um, width_um
        x1 = x + round(width_um * units_per_um)
        y1 = y + round(height_um * units_per_um)
        if master in blocks:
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


def render(layout, sizes, blocks, title):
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
    height = legend_top + legend_rows * 24 + 8

    def to_pixel(x, y):
        return (MARGIN + (x - die_x0) / units_per_um * pixels_per_um,
                die_top + (die_y1 - y) / units_per_um * pixels_per_um)

    die_pixels, macros = draw_cells(layout, sizes, blocks, pixels_per_um, die_width, die_height)

    image = numpy.full((height, WIDTH, 3), 255, dtype=numpy.uint8)
    image[die_top:die_top + die_height, MARGIN:MARGIN + die_width] = die_pixels

    # Core and die outlines
    row_boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in layout.rows:
        site_width, site_height = (round(value * units_per_um) for value in sizes[site])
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

    # Clock trunk, with a white rim so that it stands out over the cells
    if not any(layout.trunk_nets.values()):
        raise ValueError("no routed clock trunk nets in the DEF")
    for thickness, colour in ((8, WHITE), (4, TRUNK)):
        for segments in layout.trunk_nets.values():
            for start, end in segments:
                thick_line(image, to_pixel(*start), to_pixel(*end), colour, thickness)
    for name, master, x, y, orient in layout.components:
        if name in layout.trunk_buffers:
            width_um, height_um = sizes[master]
            px, py = to_pixel(x + width_um * units_per_um / 2, y + height_um * units_per_um / 2)
            fill(image, round(px) - 5, round(py) - 5, 11, 11, WHITE)
            fill(image, round(px) - 3, round(py) - 3, 7, 7, TRUNK)

    # Title and scale bar
    draw_text(image, MARGIN, 12, title, INK)
    bar_length = round(SCALE_BAR_UM * pixels_per_um)
    bar_text = f"{SCALE_BAR_UM} um"
    text_width, _ = text_size(bar_text, 2)
    bar_right = MARGIN + die_width
    bar_left = bar_right - bar_length
    bar_y = scale_top + GLYPH_HEIGHT
    fill(image, bar_left, bar_y - 1, bar_length, 3, INK)
    fill(image, bar_left, bar_y - 6, 2, 12, INK)
    fill(image, bar_right - 2, bar_y - 6, 2, 12, INK)
    draw_text(image, bar_left - text_width - 10, scale_top, bar_text, INK)

    # Legend
    column_width = die_width // LEGEND_COLUMNS
    for index, (text, kind, colour) in enumerate(LEGEND):
        column, row = divmod(index, legend_rows)
        x = MARGIN + column * column_width
        y = legend_top + row * 24
        if kind == "box":
            fill(image, x, y, 16, 16, colour)
        elif kind == "macro":
            fill(image, x, y, 16, 16, colour)
            outline(image, x, y, x + 16, y + 16, MACRO_LINE, 2)
        else:
            fill(image, x, y + 6, 16, 4, colour)
        draw_text(image, x + 24, y + 1, text, INK)

    return image


def main():
    parser = argparse.ArgumentParser(description="Unit map of a routed layout as PNG")
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    start = time.monotonic()
    sizes, blocks = read_lefs(args.lef)
    layout = read_def(args.def_path)
    image = render(layout, sizes, blocks, args.title)
    write_png(args.out, image)
    print(f"{args.out}: {image.shape[1]} x {image.shape[0]} px, {len(layout.components)} components, "
          f"{len(layout.trunk_nets)} trunk nets, {time.monotonic() - start:.1f} s")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        sys.exit(f"layout_picture.py: {error}")
