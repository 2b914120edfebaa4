#!/usr/bin/env python3
"""Draws a rail's drop map from psm's voltage file as a PNG, with the die outline, the SRAMs and a scale in mV."""
import argparse
import sys

import numpy

from layout_png import write_png

# 5 x 7 glyphs, rows top to bottom
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001", "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110", "D": "11110 10001 10001 10001 10001 10001 11110",
    "E": "11111 10000 10000 11110 10000 10000 11111", "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111", "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110", "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001", "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001", "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110", "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101", "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110", "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110", "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010", "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100", "Z": "11111 00001 00010 00100 01000 10000 11111",
    "m": "00000 00000 11010 10101 10101 10001 10001", "x": "00000 00000 10001 01010 00100 01010 10001",
    ".": "00000 00000 00000 00000 00000 01100 01100", ",": "00000 00000 00000 00000 01100 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000", ":": "00000 01100 01100 00000 01100 01100 00000",
    "(": "00010 00100 01000 01000 01000 00100 00010", ")": "01000 00100 00010 00010 00010 00100 01000",
    "/": "00001 00010 00010 00100 01000 01000 10000", "%": "11000 11001 00010 00100 01000 10011 00011",
    " ": "00000 00000 00000 00000 00000 00000 00000",
}

# colour scale, low to high drop
STOPS = numpy.array([(48, 18, 59), (40, 120, 240), (30, 200, 160), (170, 230, 50), (250, 180, 40), (200, 30, 20)], float)
EMPTY = numpy.array((235, 235, 235))
# a pixel block holds the worst terminal inside it
BLOCK = 4


def text(image, x, y, string, size=2, colour=(0, 0, 0)):
    """Writes a line of text with its top left corner at x, y."""
    for character in string:
        glyph = GLYPHS.get(character, GLYPHS.get(character.upper()))
        if glyph is None:
            sys.exit(f"no glyph for '{character}' in '{string}'")
        for row, bits in enumerate(glyph.split()):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = colour
        x += 6 * size


def colours(fraction):
    fraction = numpy.clip(fraction, 0, 1) * (len(STOPS) - 1)
    low = numpy.minimum(fraction.astype(int), len(STOPS) - 2)
    part = (fraction - low)[..., None]
    return STOPS[low] * (1 - part) + STOPS[low + 1] * part


def read_grid(path):
    die = None
    macros = []
    with open(path) as grid:
        for line in grid:
            fields = line.split()
            if fields and fields[0] == "die":
                die = tuple(map(float, fields[1:5]))
            elif fields and fields[0] == "macro":
                macros.append((fields[1], tuple(map(float, fields[2:6]))))
    if die is None:
        sys.exit(f"{path} gives no die")
    return die, macros


def read_drops(path, supply, ground, layer=None):
    drops = []
    with open(path) as file:
        header = file.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            sys.exit(f"{path}: header '{header}' is not psm's")
        for number, line in enumerate(file, 2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 6:
                    raise ValueError
                if layer is None or fields[2] == layer:
                    drops.append((fields[0], float(fields[3]), float(fields[4]), (float(fields[5]) if ground else supply - float(fields[5])) * 1e3))
            except ValueError:
                sys.exit(f"{path} line {number}: '{line.strip()}' is no terminal row")
    if not drops:
        sys.exit(f"{path} holds no terminal")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--voltage", required=True)
    parser.add_argument("--grid", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--net", default="VDD", help="the rail's name; VSS is read as a ground, its drop is its voltage")
    parser.add_argument("--limit", type=float, required=True, help="mV, the top of the scale unless the drop is larger")
    parser.add_argument("--title", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1400)
    args = parser.parse_args()

    (die_x0, die_y0, die_x1, die_y1), macros = read_grid(args.grid)
    drops = read_drops(args.voltage, args.supply, args.net == "VSS")
    worst = max(drop for *_, drop in drops)
    top = max(args.limit, worst)
    scale = args.width / (die_x1 - die_x0)
    height = int(round((die_y1 - die_y0) * scale))
    rows, columns = (height + BLOCK - 1) // BLOCK, (args.width + BLOCK - 1) // BLOCK

    # worst drop per block of pixels; SRAM terminals paint their whole macro
    blocks = numpy.full((rows, columns), numpy.nan)
    macro_drop = {}
    macro_names = {name for name, _ in macros}
    for name, x, y, drop in drops:
        if name in macro_names:
            macro_drop[name] = max(drop, macro_drop.get(name, drop))
            continue
        row = min(rows - 1, int((die_y1 - y) * scale) // BLOCK)
        column = min(columns - 1, int((x - die_x0) * scale) // BLOCK)
        if not blocks[row, column] >= drop:
            blocks[row, column] = drop
    # a block without a terminal among blocks with terminals takes its worst neighbour
    padded = numpy.pad(blocks, 1, constant_values=numpy.nan)
    neighbours = numpy.stack([padded[1 + i:rows + 1 + i, 1 + j:columns + 1 + j]
                              for i in (-1, 0, 1) for j in (-1, 0, 1) if i or j])
    known = numpy.sum(~numpy.isnan(neighbours), axis=0)
    gaps = numpy.isnan(blocks) & (known >= 5)
    blocks[gaps] = numpy.nanmax(numpy.where(gaps[None], neighbours, 0.0), axis=0)[gaps]
    painted = numpy.kron(blocks, numpy.ones((BLOCK, BLOCK)))[:height, :args.width]
    layout = numpy.where(numpy.isnan(painted)[..., None], EMPTY, colours(numpy.nan_to_num(painted) / top))
    for name, (x0, y0, x1, y1) in macros:
        left, right = int((x0 - die_x0) * scale), int((x1 - die_x0) * scale)
        upper, lower = int((die_y1 - y1) * scale), int((die_y1 - y0) * scale)
        if name in macro_drop:
            layout[upper:lower, left:right] = colours(numpy.array(macro_drop[name] / top))
        layout[upper:lower, left] = layout[upper:lower, right - 1] = (90, 90, 90)
        layout[upper, left:right] = layout[lower - 1, left:right] = (90, 90, 90)
    layout[:2, :] = layout[-2:, :] = layout[:, :2] = layout[:, -2:] = (0, 0, 0)

    # page: title, map, scale bar with ticks in mV
    margin = 20
    bar_height = 24
    image = numpy.full((margin * 4 + 20 + height + bar_height + 24, args.width + 2 * margin, 3), 255.0)
    text(image, margin, margin, args.title)
    map_top = margin * 2 + 14
    image[map_top:map_top + height, margin:margin + args.width] = layout
    bar_top = map_top + height + margin
    bar_width = args.width // 2
    ramp = colours(numpy.linspace(0, 1, bar_width))
    image[bar_top:bar_top + bar_height, margin:margin + bar_width] = ramp[None, :, :]
    step = next(step for step in (1, 2, 5, 10, 20, 50, 100, 200, 500) if top / step <= 10)
    tick = 0
    while tick <= top + 1e-9:
        x = margin + int(round(tick / top * (bar_width - 1)))
        image[bar_top + bar_height:bar_top + bar_height + 5, x] = (0, 0, 0)
        text(image, max(margin, x - 6), bar_top + bar_height + 8, f"{tick:g}")
        tick += step
    text(image, margin + bar_width + 20, bar_top + 5, f"{args.net} DROP IN mV, WORST {worst:.2f} mV")
    write_png(args.png, image)
    print(f"wrote {args.png}: worst {args.net} drop {worst:.2f} mV, scale 0 to {top:.2f} mV")


if __name__ == "__main__":
    main()
