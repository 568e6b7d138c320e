#!/usr/bin/env python3
"""Draws a metal-only change of the tile as a PNG.

Reads the base's final DEF and the ECO's final DEF and draws the die, every
placed cell but fill and taps in grey, the tap word registers in blue, the
spare gates in dark green and those the change uses in red, and the wire
statements of the changed nets that the change adds, coloured by layer
(M1 grey-white, M2 green, M3 orange; vias as dots). Wires that the change
took away are drawn in magenta. A white bar of 10 um stands in the lower
left corner.

Usage: eco_picture.py BASE.def ECO.def CHANGED USED OUTPUT.png [UM_PER_PIXEL]
CHANGED lists the changed nets and USED the spare gates used (as
flow/rse_tile/eco.tcl writes them).
"""
import re
import struct
import sys
import zlib

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from eco_splice import read_def, statements  # noqa: E402

COLOURS = {
    "background": (18, 18, 28),
    "die": (90, 90, 110),
    "cell": (60, 60, 72),
    "register": (60, 110, 200),
    "spare": (40, 110, 60),
    "used": (235, 50, 50),
    "M1": (200, 200, 200),
    "M2": (60, 200, 90),
    "M3": (240, 150, 40),
    "removed": (220, 60, 220),
    "scale": (255, 255, 255),
}


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(COLOURS["background"] * (width * height))

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            index = 3 * ((self.height - 1 - y) * self.width + x)
            self.pixels[index:index + 3] = bytes(colour)

    def box(self, x0, y0, x1, y1, colour, fill=True):
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                if fill or x in (x0, x1) or y in (y0, y1):
                    self.dot(x, y, colour)

    def line(self, x0, y0, x1, y1, colour, width=1):
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            x = round(x0 + (x1 - x0) * step / steps)
            y = round(y0 + (y1 - y0) * step / steps)
            for dx in range(width):
                for dy in range(width):
                    self.dot(x + dx, y + dy, colour)

    def write(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[3 * self.width * row:3 * self.width * (row + 1)]) for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
            handle.write(chunk(b"IEND", b""))


def main(base_path, eco_path, changed_path, used_path, output, scale=0.05):
    scale = float(scale)
    base_head, _, base, _ = read_def(base_path)
    eco_head, _, eco, _ = read_def(eco_path)
    text = "\n".join(eco_head)
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    x0, y0, x1, y1 = (int(v) for v in die.groups())
    per_pixel = scale * dbu
    canvas = Canvas(int((x1 - x0) / per_pixel) + 1, int((y1 - y0) / per_pixel) + 1)

    def pixel(x, y):
        return int((x - x0) / per_pixel), int((y - y0) / per_pixel)

    with open(used_path) as handle:
        used = {line.split()[3] for line in handle if line.strip() and not line.startswith("#")}
    with open(changed_path) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    if not used or not changed:
        sys.exit("eco picture: FAIL, no used spare gate or no changed net")

    # CELLS, about 2 by 1 pixels at 0.05 um a pixel
    width = max(1, round(0.216 * dbu / per_pixel))
    height = max(1, round(0.27 * dbu / per_pixel))
    drawn = 0
    for name, master, x, y in re.findall(r"\n    - (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \)", text):
        if re.match(r"(FILLER|DECAP|TAPCELL)", master):
            continue
        plain = name.replace("\\", "")
        if plain in used:
            kind = "used"
        elif plain.startswith("spare_g"):
            kind = "spare"
        elif plain.startswith("tap_fields["):
            kind = "register"
        else:
            kind = "cell"
        px, py = pixel(int(x), int(y))
        canvas.box(px, py, px + width - 1, py + height - 1, COLOURS[kind])
        drawn += 1
    canvas.box(0, 0, canvas.width - 1, canvas.height - 1, COLOURS["die"], fill=False)

    # WIRES
    added = removed = 0
    for name in changed:
        before = statements(base[name]) if name in base else []
        after = statements(eco[name])
        for kind, items in (("removed", [s for s in before if s not in after]), ("added", [s for s in after if s not in before])):
            for item in items:
                match = re.match(r"(M\d) \( (\d+) (\d+) \)(?: \( (\S+) (\S+) \))?", item)
                if not match:
                    continue
                layer, xa, ya, xb, yb = match.groups()
                xa, ya = int(xa), int(ya)
                colour = COLOURS["removed"] if kind == "removed" else COLOURS.get(layer, COLOURS["M3"])
                if xb is not None:
                    xb = xa if xb == "*" else int(xb)
                    yb = ya if yb == "*" else int(yb)
                    canvas.line(*pixel(xa, ya), *pixel(xb, yb), colour, 2 if layer != "M1" else 1)
                else:
                    px, py = pixel(xa, ya)
                    canvas.box(px - 1, py - 1, px + 1, py + 1, colour)
                if kind == "added":
                    added += 1
                else:
                    removed += 1
    bar = round(10 * dbu / per_pixel)
    canvas.box(10, 10, 10 + bar, 13, COLOURS["scale"])
    canvas.write(output)
    print(f"eco picture: {output}, {canvas.width} x {canvas.height} pixels at {scale} um, {drawn} cells, "
          f"{len(used)} spare gates used, {added} wire statements added and {removed} taken away drawn")


if __name__ == "__main__":
    if len(sys.argv) not in (6, 7):
        print(__doc__)
        sys.exit(2)
    main(*sys.argv[1:])
