#!/usr/bin/env python3
# usage: scripts/congestion_picture.py CONGESTION_MAP_TSV PICTURE_PNG
# Draws the global route's congestion from scripts/congestion_map.tcl's table: the top panel
# is the horizontal layers (Metal3, Metal5), the bottom one the vertical layers (Metal2,
# Metal4), each gcell coloured by usage over capacity, with the macros outlined in white and
# a scale bar from 0 to 110% below. Prints the figures at the central gap's edges and over
# the macro channels.

import struct
import sys
import zlib
from pathlib import Path

NAME = "congestion_picture"
SCALE = 2
# usage over capacity to colour
RAMP = [(0.0, (16, 16, 48)), (0.5, (30, 80, 200)), (0.7, (40, 170, 90)), (0.85, (235, 215, 40)),
        (1.0, (240, 120, 20)), (1.0001, (215, 0, 0)), (9.9, (215, 0, 0))]


def fail(reason):
    print(f"FAIL {NAME} {reason}")
    sys.exit(1)


def read_map(path):
    if not Path(path).is_file():
        fail(f"no file {path}")
    die = None
    macros = []
    layers = directions = None
    cells = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        try:
            if fields[0] == "die":
                die = tuple(float(value) for value in fields[1:3])
            elif fields[0] == "macro":
                macros.append(tuple(float(value) for value in fields[1:5]))
            elif fields[0] == "layers":
                layers = fields[1:]
            elif fields[0] == "directions":
                directions = fields[1:]
            elif fields[0] == "gcell":
                column, row = int(fields[1]), int(fields[2])
                box = tuple(float(value) for value in fields[3:7])
                values = [float(value) for value in fields[7:]]
                if layers is None or len(values) != 2 * len(layers):
                    fail(f"line {number} of {path} does not match its layers")
                cells[column, row] = (box, dict(zip(layers, zip(values[0::2], values[1::2]))))
            else:
                fail(f"line {number} of {path} is not understood: {fields[0]}")
        except ValueError:
            fail(f"line {number} of {path} has a field that is no number")
    if die is None or not macros or not cells or directions is None:
        fail(f"{path} lacks the die, the macros, the layers or the gcells")
    return die, macros, dict(zip(layers, directions)), cells


def ratio(entry, names):
    capacity = sum(entry[name][0] for name in names)
    usage = sum(entry[name][1] for name in names)
    return usage / capacity if capacity > 0 else (0.0 if usage == 0 else 9.9)


def colour(value):
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if value <= high:
            share = 0.0 if high == low else max(0.0, (value - low) / (high - low))
            return tuple(round(a + (b - a) * share) for a, b in zip(first, second))
    return RAMP[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in pixels[row] for value in pixel) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        fail("usage: scripts/congestion_picture.py CONGESTION_MAP_TSV PICTURE_PNG")
    die, macros, directions, cells = read_map(sys.argv[1])
    horizontal = [name for name, way in directions.items() if way == "horizontal"]
    vertical = [name for name, way in directions.items() if way == "vertical"]
    if not horizontal or not vertical:
        fail("the map has no horizontal or no vertical layer")
    columns = max(column for column, _ in cells) + 1
    rows = max(row for _, row in cells) + 1
    if len(cells) != columns * rows:
        fail(f"the map has {len(cells)} gcells, not {columns} by {rows}")

    # overflow
    overflow_cells = 0
    overflow_tracks = 0.0
    worst = (0.0, None, None)
    for (column, row), (box, entry) in cells.items():
        for name, (capacity, usage) in entry.items():
            if usage > capacity:
                overflow_cells += 1
                overflow_tracks += usage - capacity
        for names in (horizontal, vertical):
            value = ratio(entry, names)
            if value > worst[0]:
                worst = (value, box, "+".join(names))

    # central gap, band and channels from the macros
    middle = die[0] / 2
    west = sorted(box for box in macros if box[2] < middle)
    east = sorted(box for box in macros if box[0] > middle)
    if not west or not east:
        fail("the macros do not lie on both sides of the die's middle")
    gap_left = max(box[2] for box in west)
    gap_right = min(box[0] for box in east)
    band_bottom = max(box[3] for box in macros if box[1] < die[1] / 2)
    band_top = min(box[1] for box in macros if box[1] > die[1] / 2)
    channels = []
    for side in (west, east):
        lefts = sorted({box[0] for box in side})
        for left, right in zip(lefts, lefts[1:]):
            gap = (max(box[2] for box in side if box[0] == left), right)
            channels.append(gap)

    lines = []
    lines.append(f"gcells {columns} x {rows}; band {band_bottom:.2f} to {band_top:.2f} um; "
                 f"central gap {gap_left:.2f} to {gap_right:.2f} um")
    lines.append(f"overflow: {overflow_cells} gcell layers over capacity, {overflow_tracks:.0f} tracks")
    lines.append(f"worst gcell: {100 * worst[0]:.1f}% on {worst[2]} at ({worst[1][0]:.1f}, {worst[1][1]:.1f}) um")

    def column_at(x):
        for (column, row), (box, _) in cells.items():
            if row == 0 and box[0] <= x < box[2]:
                return column
        fail(f"no gcell column at x {x:.2f} um")

    # a vertical cut: what the horizontal layers carry across it within the band
    for label, x in (("west edge of the central gap", gap_left), ("east edge of the central gap", gap_right)):
        column = column_at(x)
        inside = [entry for (c, row), (box, entry) in cells.items()
                  if c == column and box[1] >= band_bottom and box[3] <= band_top]
        capacity = sum(entry[name][0] for entry in inside for name in horizontal)
        usage = sum(entry[name][1] for entry in inside for name in horizontal)
        peak = max(ratio(entry, horizontal) for entry in inside)
        lines.append(f"{label} (x {x:.2f} um, gcell column {column}): horizontal usage {usage:.0f} of {capacity:.0f} "
                     f"tracks across the band ({100 * usage / capacity:.1f}%), busiest gcell {100 * peak:.1f}%")
    for left, right in channels:
        inside = [entry for (c, row), (box, entry) in cells.items() if box[2] > left and box[0] < right]
        peaks = {way: max(ratio(entry, names) for entry in inside) for way, names in
                 (("horizontal", horizontal), ("vertical", vertical))}
        lines.append(f"macro channel {left:.2f} to {right:.2f} um: busiest gcell {100 * peaks['horizontal']:.1f}% "
                     f"horizontal, {100 * peaks['vertical']:.1f}% vertical")

    # picture: horizontal panel above the vertical one, a scale bar below
    width = columns * SCALE
    panel = rows * SCALE
    spacer = 6
    bar = 12
    height = 2 * panel + 2 * spacer + bar
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for index, names in enumerate((horizontal, vertical)):
        top = index * (panel + spacer)
        for (column, row), (box, entry) in cells.items():
            shade = colour(ratio(entry, names))
            for dy in range(SCALE):
                line = pixels[top + (rows - 1 - row) * SCALE + dy]
                for dx in range(SCALE):
                    line[column * SCALE + dx] = shade
        x_scale = width / die[0]
        y_scale = panel / die[1]
        for x0, y0, x1, y1 in macros:
            left, right = int(x0 * x_scale), min(width - 1, int(x1 * x_scale))
            low, high = top + panel - 1 - min(panel - 1, int(y1 * y_scale)), top + panel - 1 - int(y0 * y_scale)
            for x in range(left, right + 1):
                pixels[low][x] = pixels[high][x] = (255, 255, 255)
            for y in range(low, high + 1):
                pixels[y][left] = pixels[y][right] = (255, 255, 255)
    base = 2 * panel + 2 * spacer
    for x in range(width):
        shade = colour(1.1 * x / (width - 1))
        for y in range(base, base + bar):
            pixels[y][x] = shade
    write_png(sys.argv[2], pixels, width, height)

    for line in lines:
        print(f"{NAME}: {line}")
    print(f"{NAME}: wrote {sys.argv[2]}, {width} by {height} pixels")


if __name__ == "__main__":
    main()
