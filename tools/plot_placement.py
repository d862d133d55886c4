"""Draws placed cells as a small PNG, one colour per top-level unit."""
import argparse
import csv
import struct
import sys
import zlib

UNITS = [
    ("g_group[0].engine", (220, 40, 40)),
    ("g_group[1].engine", (240, 140, 40)),
    ("g_group[0].mover", (150, 60, 160)),
    ("g_group[1].mover", (200, 110, 210)),
    ("g_port[", (40, 110, 220)),
    ("sdram", (40, 170, 60)),
    ("link", (20, 170, 170)),
    ("registers", (120, 120, 120)),
    ("clocks", (0, 0, 0)),
]
OTHER = (190, 190, 150)
SCALE = 4


def unit_colour(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix) or ("." + prefix) in name:
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("png")
    args = parser.parse_args()

    with open(args.cells, newline="") as handle:
        cells = list(csv.DictReader(handle))
    if not cells:
        sys.exit("no placed cells in " + args.cells)

    columns = max(int(cell["x"]) for cell in cells) + 1
    rows = max(int(cell["y"]) for cell in cells) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = [[255] * (3 * width) for _ in range(height)]
    for cell in cells:
        colour = unit_colour(cell["name"])
        x, y = int(cell["x"]) * SCALE, int(cell["y"]) * SCALE
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = 3 * (x + dx)
                pixels[y + dy][offset:offset + 3] = colour
    write_png(args.png, width, height, pixels)


if __name__ == "__main__":
    main()
