#!/usr/bin/env python3
"""Draws a placed design as a PNG: standard-cell density in green, SRAMs in grey."""
import struct
import sys
import zlib

import numpy

# density is averaged over blocks of this many pixels, since a pixel holds only a few cells
BLOCK = 6
CELL_COLOUR = numpy.array((40, 110, 70))


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main(boxes_path, png_path, width=1400):
    cells = []
    macros = []
    with open(boxes_path) as file:
        for line in file:
            fields = line.split()
            if fields[0] == "die":
                die_width, die_height = float(fields[3]), float(fields[4])
            elif fields[0] == "macro":
                macros.append(tuple(map(float, fields[1:5])))
            else:
                cells.append((*map(float, fields[1:5]), fields[5]))
    scale = width / die_width
    height = int(round(die_height * scale))
    area = numpy.zeros((height, width))
    colour = numpy.zeros((height, width, 3))

    # cell area per block of pixels, drawn as a shade of one colour
    rows, columns = (height + BLOCK - 1) // BLOCK, (width + BLOCK - 1) // BLOCK
    area = numpy.zeros((rows, columns))
    for x0, y0, x1, y1, _ in cells:
        column = min(columns - 1, int((x0 + x1) / 2 * scale) // BLOCK)
        row = min(rows - 1, int((die_height - (y0 + y1) / 2) * scale) // BLOCK)
        area[row, column] += (x1 - x0) * (y1 - y0)
    block_area = (BLOCK / scale) ** 2
    density = numpy.clip(area / block_area, 0, 1)
    density = numpy.kron(density, numpy.ones((BLOCK, BLOCK)))[:height, :width, None]
    image = 255 - density * (255 - CELL_COLOUR)

    for x0, y0, x1, y1 in macros:
        left, right = int(x0 * scale), int(x1 * scale)
        top, bottom = int((die_height - y1) * scale), int((die_height - y0) * scale)
        image[top:bottom, left:right] = (200, 200, 200)
        image[top:bottom, left] = image[top:bottom, right - 1] = (60, 60, 60)
        image[top, left:right] = image[bottom - 1, left:right] = (60, 60, 60)
    image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
    write_png(png_path, image)
    print(f"wrote {png_path}: {width} x {height} pixels, {len(cells)} cells, {len(macros)} macros")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1400)
