"""Draw the bins of scripts/mouth_cut.tcl as a PNG map of routing demand.

Each bin is coloured by the larger of its horizontal and vertical demand,
nets with a guide in the bin over the tracks that no macro blocks there:
dark blue for none, through green and yellow at 0.5 nets a track, to red at
one net a track and more. Bins without tracks are grey, and the mouth's cut
is drawn in white, the macros' outlines in grey.
Usage: mouth_map.py BINS.csv MACROS.csv CUT_TEXT OUTPUT.png
"""

import csv
import re
import struct
import sys
import zlib

PIXELS_PER_BIN = 4


def colour(share):
    """Blue to green to yellow to red, for 0 to 1 and more."""
    stops = [(0.0, (20, 20, 90)), (0.25, (30, 140, 60)), (0.5, (230, 220, 40)), (1.0, (220, 30, 30))]
    share = max(0.0, min(1.0, share))
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    bins_path, macros_path, cut_path, output = sys.argv[1:5]
    with open(bins_path) as table:
        bins = list(csv.DictReader(table))
    if not bins:
        sys.exit(f"{bins_path}: no bins")
    size = float(bins[0]["bin_um"])
    columns = round(max(float(b["x_um"]) for b in bins) / size) + 1
    rows = round(max(float(b["y_um"]) for b in bins) / size) + 1

    with open(cut_path) as text:
        match = re.search(r"cut x = ([\d.]+) um, y ([\d.]+) to ([\d.]+) um", text.readline())
    if not match:
        sys.exit(f"{cut_path}: no cut line")
    cut_x, cut_low, cut_high = (float(value) for value in match.groups())

    width = columns * PIXELS_PER_BIN
    height = rows * PIXELS_PER_BIN
    pixels = bytearray(width * height * 3)
    for item in bins:
        column = round(float(item["x_um"]) / size)
        row = rows - 1 - round(float(item["y_um"]) / size)
        shares = []
        for direction in ("horizontal", "vertical"):
            tracks = float(item[f"{direction}_tracks"])
            if tracks > 0:
                shares.append(int(item[f"{direction}_nets"]) / tracks)
        rgb = colour(max(shares)) if shares else (110, 110, 110)
        for dy in range(PIXELS_PER_BIN):
            start = ((row * PIXELS_PER_BIN + dy) * width + column * PIXELS_PER_BIN) * 3
            pixels[start:start + 3 * PIXELS_PER_BIN] = bytes(rgb) * PIXELS_PER_BIN

    scale = PIXELS_PER_BIN / size

    def dot(x_um, y_um, rgb):
        x = min(width - 1, max(0, round(x_um * scale)))
        y = min(height - 1, max(0, height - 1 - round(y_um * scale)))
        pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(rgb)

    with open(macros_path) as table:
        for macro in csv.DictReader(table):
            x0, y0, x1, y1 = (float(macro[key]) for key in ("x0_um", "y0_um", "x1_um", "y1_um"))
            steps = int(4 * max(x1 - x0, y1 - y0) * scale) + 1
            for step in range(steps + 1):
                t = step / steps
                for x_um, y_um in ((x0 + t * (x1 - x0), y0), (x0 + t * (x1 - x0), y1), (x0, y0 + t * (y1 - y0)), (x1, y0 + t * (y1 - y0))):
                    dot(x_um, y_um, (170, 170, 170))

    x = round(cut_x / size * PIXELS_PER_BIN)
    for y_um in range(int(cut_low * 10), int(cut_high * 10)):
        y = height - 1 - round(y_um / 10 / size * PIXELS_PER_BIN)
        for dx in (-1, 0):
            start = (y * width + x + dx) * 3
            pixels[start:start + 3] = b"\xff\xff\xff"
    write_png(output, width, height, pixels)
    print(f"{output}: {columns} x {rows} bins of {size} um")


if __name__ == "__main__":
    main()
