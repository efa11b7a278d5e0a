#!/usr/bin/env python3
"""Static IR drop maps and hot spots from the voltage files of a sign-off run."""

import argparse
import csv
import math
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

COLUMNS = ("Layer", "X location", "Y location", "Voltage")

# 5x7 glyphs, one string per row
FONT = {
    " ": ["     "] * 7,
    "0": [" ### ", "#   #", "#  ##", "# # #", "##  #", "#   #", " ### "],
    "1": ["  #  ", " ##  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "2": [" ### ", "#   #", "    #", "   # ", "  #  ", " #   ", "#####"],
    "3": ["#####", "   # ", "  #  ", "   # ", "    #", "#   #", " ### "],
    "4": ["   # ", "  ## ", " # # ", "#  # ", "#####", "   # ", "   # "],
    "5": ["#####", "#    ", "#### ", "    #", "    #", "#   #", " ### "],
    "6": ["  ## ", " #   ", "#    ", "#### ", "#   #", "#   #", " ### "],
    "7": ["#####", "    #", "   # ", "  #  ", " #   ", " #   ", " #   "],
    "8": [" ### ", "#   #", "#   #", " ### ", "#   #", "#   #", " ### "],
    "9": [" ### ", "#   #", "#   #", " ####", "    #", "   # ", " ##  "],
    "A": [" ### ", "#   #", "#   #", "#####", "#   #", "#   #", "#   #"],
    "B": ["#### ", "#   #", "#   #", "#### ", "#   #", "#   #", "#### "],
    "C": [" ### ", "#   #", "#    ", "#    ", "#    ", "#   #", " ### "],
    "D": ["#### ", "#   #", "#   #", "#   #", "#   #", "#   #", "#### "],
    "E": ["#####", "#    ", "#    ", "#### ", "#    ", "#    ", "#####"],
    "F": ["#####", "#    ", "#    ", "#### ", "#    ", "#    ", "#    "],
    "G": [" ### ", "#   #", "#    ", "# ###", "#   #", "#   #", " ####"],
    "H": ["#   #", "#   #", "#   #", "#####", "#   #", "#   #", "#   #"],
    "I": [" ### ", "  #  ", "  #  ", "  #  ", "  #  ", "  #  ", " ### "],
    "J": ["  ###", "   # ", "   # ", "   # ", "   # ", "#  # ", " ##  "],
    "K": ["#   #", "#  # ", "# #  ", "##   ", "# #  ", "#  # ", "#   #"],
    "L": ["#    ", "#    ", "#    ", "#    ", "#    ", "#    ", "#####"],
    "M": ["#   #", "## ##", "# # #", "# # #", "#   #", "#   #", "#   #"],
    "N": ["#   #", "#   #", "##  #", "# # #", "#  ##", "#   #", "#   #"],
    "O": [" ### ", "#   #", "#   #", "#   #", "#   #", "#   #", " ### "],
    "P": ["#### ", "#   #", "#   #", "#### ", "#    ", "#    ", "#    "],
    "Q": [" ### ", "#   #", "#   #", "#   #", "# # #", "#  # ", " ## #"],
    "R": ["#### ", "#   #", "#   #", "#### ", "# #  ", "#  # ", "#   #"],
    "S": [" ####", "#    ", "#    ", " ### ", "    #", "    #", "#### "],
    "T": ["#####", "  #  ", "  #  ", "  #  ", "  #  ", "  #  ", "  #  "],
    "U": ["#   #", "#   #", "#   #", "#   #", "#   #", "#   #", " ### "],
    "V": ["#   #", "#   #", "#   #", "#   #", "#   #", " # # ", "  #  "],
    "W": ["#   #", "#   #", "#   #", "# # #", "# # #", "# # #", " # # "],
    "X": ["#   #", "#   #", " # # ", "  #  ", " # # ", "#   #", "#   #"],
    "Y": ["#   #", "#   #", " # # ", "  #  ", "  #  ", "  #  ", "  #  "],
    "Z": ["#####", "    #", "   # ", "  #  ", " #   ", "#    ", "#####"],
    "m": ["     ", "     ", "## # ", "# # #", "# # #", "# # #", "# # #"],
    ".": ["     ", "     ", "     ", "     ", "     ", " ##  ", " ##  "],
    ",": ["     ", "     ", "     ", "     ", " ##  ", "  #  ", " #   "],
    "%": ["##   ", "##  #", "   # ", "  #  ", " #   ", "#  ##", "   ##"],
    "-": ["     ", "     ", "     ", "#####", "     ", "     ", "     "],
    "_": ["     ", "     ", "     ", "     ", "     ", "     ", "#####"],
    "(": ["   # ", "  #  ", " #   ", " #   ", " #   ", "  #  ", "   # "],
    ")": [" #   ", "  #  ", "   # ", "   # ", "   # ", "  #  ", " #   "],
    ":": ["     ", " ##  ", " ##  ", "     ", " ##  ", " ##  ", "     "],
    "/": ["    #", "    #", "   # ", "  #  ", " #   ", "#    ", "#    "],
    "=": ["     ", "     ", "#####", "     ", "#####", "     ", "     "],
}

# colour scale from no drop to the top of the scale
SCALE_STOPS = np.array([
    [0.00, 48, 18, 59],
    [0.15, 70, 107, 227],
    [0.35, 41, 187, 236],
    [0.50, 49, 241, 152],
    [0.65, 164, 252, 60],
    [0.80, 237, 208, 58],
    [0.92, 251, 128, 34],
    [1.00, 180, 20, 10],
], dtype=float)

EMPTY = (225, 225, 225)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)
MACRO = (255, 255, 255)
MARK = (255, 0, 255)


class BadInput(Exception):
    pass


def read_voltages(path):
    """Rows of a voltage file as arrays: x and y in um, voltage in V, layer and instance names."""
    if not path.is_file():
        raise BadInput(f"{path}: no such file")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise BadInput(f"{path}: empty file")
        header = [name.strip() for name in header]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise BadInput(f"{path}:1: no column {', '.join(missing)} in the header")
        layer_column, x_column, y_column, voltage_column = (header.index(name) for name in COLUMNS)
        instance_column = header.index("Instance") if "Instance" in header else None
        xs, ys, volts, layers, instances = [], [], [], [], []
        for row in reader:
            line = reader.line_num
            if not row:
                continue
            if len(row) != len(header):
                raise BadInput(f"{path}:{line}: {len(row)} fields where the header has {len(header)}")
            try:
                x, y, voltage = (float(row[column]) for column in (x_column, y_column, voltage_column))
            except ValueError:
                raise BadInput(f"{path}:{line}: cannot read '{','.join(row)}'")
            if not all(math.isfinite(value) for value in (x, y, voltage)):
                raise BadInput(f"{path}:{line}: not a finite number in '{','.join(row)}'")
            xs.append(x)
            ys.append(y)
            volts.append(voltage)
            layers.append(row[layer_column].strip())
            instances.append(row[instance_column].strip().replace("\\", "") if instance_column is not None else "")
    if not volts:
        raise BadInput(f"{path}: header only, no voltages")
    return np.array(xs), np.array(ys), np.array(volts), layers, instances


def read_floorplan(run):
    """Die box and macro boxes in um from the run's own placement survey, or the die alone from its DEF."""
    survey = run / "placement" / "survey.tsv"
    if survey.is_file():
        die, masters, macros = None, {}, []
        with open(survey) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "block":
                    unit = float(fields[1])
                    die = tuple(float(value) / unit for value in fields[3:7])
                elif fields[0] == "master":
                    masters[fields[1]] = fields[2]
                elif fields[0] == "instance" and masters.get(fields[2]) == "BLOCK":
                    macros.append((fields[1].replace("\\", ""), fields[2],
                                   tuple(float(value) / unit for value in fields[4:8])))
        if die:
            return die, macros, "placement survey"
    design = run / "layout" / "final.def"
    if design.is_file():
        unit = 1.0
        with open(design) as stream:
            for line in stream:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    unit = float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    numbers = [float(word) / unit for word in words if word.lstrip("-").isdigit()]
                    return (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2])), [], "DEF"
                elif words[:1] == ["COMPONENTS"]:
                    break
    return None, [], "points"


def read_supply(run, nets):
    """The highest supply that the solver states in the run's logs; a ground net's log states 0 V."""
    found = []
    for net in nets:
        log = run / "ir" / f"{net}.log"
        if log.is_file():
            stated = re.findall(r"^Supply voltage\s*:\s*(\S+) V", log.read_text(), re.MULTILINE)
            found += [float(value) for value in stated]
    return max(found) if found and max(found) > 0 else None


def colours(fraction):
    fraction = np.clip(fraction, 0.0, 1.0)
    channels = [np.interp(fraction, SCALE_STOPS[:, 0], SCALE_STOPS[:, index]) for index in (1, 2, 3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def draw_text(image, x, y, text, size=2, colour=INK):
    for character in text:
        glyph = FONT.get(character) or FONT.get(character.upper()) or FONT[" "]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "#":
                    top, left = y + row * size, x + column * size
                    image[top:top + size, left:left + size] = colour
        x += 6 * size
    return x


def text_width(text, size=2):
    return 6 * size * len(text) - size


def draw_box(image, left, top, right, bottom, colour, width=1):
    height, image_width = image.shape[:2]
    left, right = max(0, left), min(image_width - 1, right)
    top, bottom = max(0, top), min(height - 1, bottom)
    image[top:top + width, left:right + 1] = colour
    image[bottom - width + 1:bottom + 1, left:right + 1] = colour
    image[top:bottom + 1, left:left + width] = colour
    image[top:bottom + 1, right - width + 1:right + 1] = colour


def write_png(path, image):
    height, width = image.shape[:2]
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def hot_spots(xs, ys, drops, layers, instances, count, spacing):
    """The worst points, each at least spacing um from every worse one kept."""
    chosen = []
    for index in np.argsort(-drops, kind="stable"):
        if all(math.hypot(xs[index] - xs[other], ys[index] - ys[other]) >= spacing for other in chosen):
            chosen.append(index)
            if len(chosen) == count:
                break
    return [(xs[i], ys[i], drops[i], layers[i], instances[i]) for i in chosen]


def nice_step(span, ticks):
    raw = span / ticks
    power = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 2.5, 5, 10):
        if factor * power >= raw:
            return factor * power
    return 10 * power


def render(title, die, macros, xs, ys, drops, instances, supply, scale_top, limit, spots, bins, pixels):
    left, bottom, right, top = die
    span = max(right - left, top - bottom)
    pitch = span / bins
    zoom = max(1, pixels // bins)
    columns = max(1, math.ceil((right - left) / pitch))
    rows = max(1, math.ceil((top - bottom) / pitch))

    # worst drop in each bin, cell rows only
    macro_names = {name for name, _, _ in macros}
    is_macro = np.array([instance in macro_names for instance in instances], dtype=bool)
    cells = ~is_macro
    column = np.clip(((xs[cells] - left) / pitch).astype(int), 0, columns - 1)
    row = np.clip(((top - ys[cells]) / pitch).astype(int), 0, rows - 1)
    worst = np.full(rows * columns, -1.0)
    np.maximum.at(worst, row * columns + column, drops[cells])
    worst = np.repeat(np.repeat(worst.reshape(rows, columns), zoom, axis=0), zoom, axis=1)
    pitch /= zoom
    rows, columns = worst.shape

    margin, axis_width, legend_width, title_height, bar_width = 20, 40, 210, 70, 26
    height = title_height + rows + 2 * margin + 36
    width = axis_width + columns + legend_width
    image = np.empty((height, width, 3), dtype=np.uint8)
    image[:] = BACKGROUND

    # drop map
    plot = np.empty((rows, columns, 3), dtype=np.uint8)
    plot[:] = EMPTY
    filled = worst >= 0
    plot[filled] = colours(worst[filled] / scale_top)
    origin_x, origin_y = axis_width, title_height + margin
    image[origin_y:origin_y + rows, origin_x:origin_x + columns] = plot

    def pixel(x, y):
        return origin_x + int((x - left) / pitch), origin_y + int((top - y) / pitch)

    # macro and die outlines
    for _, _, (x0, y0, x1, y1) in macros:
        (a, b), (c, d) = pixel(x0, y1), pixel(x1, y0)
        draw_box(image, a, b, c, d, MACRO, 1)

    # The voltage file holds one row for a whole macro, so each is drawn as a square of its own.
    for index in np.flatnonzero(is_macro):
        a, b = pixel(xs[index], ys[index])
        image[b - 5:b + 6, a - 5:a + 6] = INK
        image[b - 4:b + 5, a - 4:a + 5] = colours(np.array([drops[index] / scale_top]))[0]
    draw_box(image, origin_x - 2, origin_y - 2, origin_x + columns + 1, origin_y + rows + 1, INK, 2)

    # die coordinates in um
    step = nice_step(span, 6)
    position = 0.0
    while position <= right - left + 1e-6:
        a, _ = pixel(left + position, bottom)
        image[origin_y + rows + 2:origin_y + rows + 7, a] = INK
        label = f"{left + position:g}"
        draw_text(image, a - text_width(label, 1) // 2, origin_y + rows + 10, label, 1)
        position += step
    position = 0.0
    while position <= top - bottom + 1e-6:
        _, b = pixel(left, bottom + position)
        image[b, origin_x - 7:origin_x - 2] = INK
        label = f"{bottom + position:g}"
        draw_text(image, origin_x - 9 - text_width(label, 1), b - 3, label, 1)
        position += step

    # ten worst, the worst with a cross
    for rank, (x, y, _, _, _) in enumerate(spots):
        a, b = pixel(x, y)
        if rank == 0:
            image[max(0, b - 7):b + 8, a:a + 2] = MARK
            image[b:b + 2, max(0, a - 7):a + 8] = MARK
        draw_box(image, a - 4, b - 4, a + 5, b + 5, MARK, 1)

    draw_text(image, axis_width, 10, title, 2)
    worst_drop = drops.max()
    summary = f"WORST {worst_drop * 1e3:.2f} mV  {100 * worst_drop / supply:.3f} %  OF {supply:g} V"
    draw_text(image, axis_width, 36, summary, 2)

    # colour scale, mV on the left and % of the supply on the right
    bar_left = origin_x + columns + 60
    bar_top, bar_bottom = origin_y, origin_y + rows - 1
    length = bar_bottom - bar_top + 1
    ramp = colours(np.linspace(1.0, 0.0, length))
    image[bar_top:bar_bottom + 1, bar_left:bar_left + bar_width] = ramp[:, None, :]
    draw_box(image, bar_left - 1, bar_top - 1, bar_left + bar_width, bar_bottom + 1, INK, 1)
    step = nice_step(scale_top * 1e3, 5)
    value = 0.0
    while value <= scale_top * 1e3 + 1e-9:
        y = bar_bottom - int(round(value / (scale_top * 1e3) * (length - 1)))
        image[y, bar_left - 6:bar_left] = INK
        image[y, bar_left + bar_width:bar_left + bar_width + 6] = INK
        label = f"{value:g}"
        draw_text(image, bar_left - 8 - text_width(label, 1), y - 3, label, 1)
        draw_text(image, bar_left + bar_width + 9, y - 3, f"{value / 1e3 / supply * 100:.3g}", 1)
        value += step
    if limit is not None and limit <= scale_top:
        y = bar_bottom - int(round(limit / scale_top * (length - 1)))
        image[y:y + 2, bar_left - 10:bar_left + bar_width + 10] = INK
        draw_text(image, bar_left + bar_width + 40, y - 3, "LIMIT", 1)
    draw_text(image, bar_left - 40, bar_top - 16, "mV", 1)
    draw_text(image, bar_left + bar_width + 9, bar_top - 16, "%", 1)
    draw_text(image, axis_width, origin_y + rows + 24, f"X AND Y IN UM, BIN {pitch * zoom:.2f} UM, GREY: NO CELL, "
                                                       "SQUARE: MACRO NODE", 1)
    return image


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, help="output folder of a sign-off run with the ir check")
    parser.add_argument("--name", required=True, help="level, for titles")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ground", nargs="*", default=["VSS"], help="nets whose drop is the node voltage itself")
    parser.add_argument("--supply", type=float, help="supply in V; default the one in the run's ir logs")
    parser.add_argument("--limits", type=Path, help="limits file whose ir_drop_pct is drawn on the colour scale")
    parser.add_argument("--scale-mv", type=float, help="top of the colour scale; default the worst drop or the limit")
    parser.add_argument("--bins", type=int, default=150, help="bins along the longer side of the die")
    parser.add_argument("--pixels", type=int, default=600, help="picture size along the longer side of the die")
    parser.add_argument("--spots", type=int, default=10)
    parser.add_argument("--spacing", type=float, help="um between listed hot spots; default 1/40 of the die")
    parser.add_argument("--images", required=True, help="prefix of the pictures, NET.png is appended")
    parser.add_argument("--text", type=Path, help="hot spot list, also printed")
    arguments = parser.parse_args()

    try:
        nets = {net: read_voltages(arguments.run / "ir" / f"{net}.voltage.csv") for net in arguments.nets}
    except BadInput as error:
        print(f"ir_map: {error}", file=sys.stderr)
        return 1

    supply = arguments.supply or read_supply(arguments.run, arguments.nets)
    if supply is None:
        print(f"ir_map: no supply voltage in {arguments.run}/ir/*.log, give --supply", file=sys.stderr)
        return 1
    limit = None
    if arguments.limits:
        with open(arguments.limits, "rb") as stream:
            limit = tomllib.load(stream)["limits"]["ir_drop_pct"] / 100 * supply

    die, macros, source = read_floorplan(arguments.run)
    if die is None:
        every_x = np.concatenate([values[0] for values in nets.values()])
        every_y = np.concatenate([values[1] for values in nets.values()])
        die = (every_x.min(), every_y.min(), every_x.max(), every_y.max())

    # drop is the supply less the node voltage on a power net, the node voltage on a ground net
    drops = {net: values[2] if net in arguments.ground else supply - values[2] for net, values in nets.items()}
    scale_top = max(max(drop.max() for drop in drops.values()), limit or 0, 1e-6)
    if arguments.scale_mv:
        scale_top = arguments.scale_mv / 1e3
    spacing = arguments.spacing or max(die[2] - die[0], die[3] - die[1]) / 40

    lines = [f"{arguments.name}: static IR drop from {arguments.run}, supply {supply:g} V, "
             f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um from the {source}"]
    for net, (xs, ys, volts, layers, instances) in nets.items():
        drop = drops[net]
        spots = hot_spots(xs, ys, drop, layers, instances, arguments.spots, spacing)
        outside = np.count_nonzero((xs < die[0] - 0.5) | (xs > die[2] + 0.5)
                                   | (ys < die[1] - 0.5) | (ys > die[3] + 0.5))
        lines.append("")
        lines.append(f"{net}: worst {drop.max() * 1e3:.3f} mV ({100 * drop.max() / supply:.3f}% of supply), "
                     f"mean {drop.mean() * 1e3:.3f} mV over {len(drop)} nodes"
                     + (f", {outside} outside the die" if outside else ""))
        lines.append(f"{'rank':>4} {'x um':>9} {'y um':>9} {'drop mV':>9} {'%':>7}  {'layer':<6} instance")
        for rank, (x, y, value, layer, instance) in enumerate(spots, start=1):
            lines.append(f"{rank:>4} {x:9.2f} {y:9.2f} {value * 1e3:9.3f} {100 * value / supply:7.3f}  "
                         f"{layer:<6} {instance or '-'}")
        image = render(f"{arguments.name.upper()} {net} STATIC IR DROP", die, macros, xs, ys, drop, instances,
                       supply, scale_top, limit, spots, arguments.bins, arguments.pixels)
        picture = Path(f"{arguments.images}{net}.png")
        picture.parent.mkdir(parents=True, exist_ok=True)
        write_png(picture, image)
        lines.append(f"picture {picture}")
    worst_net = max(drops, key=lambda net: drops[net].max())
    lines.append("")
    lines.append(f"worst drop {drops[worst_net].max() * 1e3:.3f} mV "
                 f"({100 * drops[worst_net].max() / supply:.3f}%) on {worst_net}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.text:
        arguments.text.parent.mkdir(parents=True, exist_ok=True)
        arguments.text.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
