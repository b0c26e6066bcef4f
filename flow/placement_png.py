#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

# UNIT COLOURS
UNITS = [
    ("u_front_channel", (80, 160, 255)),
    ("u_rear_channel", (40, 90, 170)),
    ("u_front_core.vote", (255, 140, 0)),
    ("u_rear_core.vote", (190, 100, 0)),
    ("u_front_core.peak", (255, 230, 0)),
    ("u_rear_core.peak", (180, 160, 0)),
    ("u_front_core.fitter", (230, 40, 40)),
    ("u_rear_core.fitter", (150, 20, 20)),
    ("u_front_core", (60, 200, 90)),
    ("u_rear_core", (30, 130, 60)),
    ("u_host", (200, 80, 220)),
]
OTHER = (170, 170, 170)
BACKGROUND = (20, 20, 20)
SCALE = 6


def colour(cell):
    for prefix, rgb in UNITS:
        if cell.startswith(prefix):
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("png")
    arguments = parser.parse_args()

    tiles = {}
    with open(arguments.cells, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            key = (int(row["x"]), int(row["y"]))
            tiles.setdefault(key, []).append(colour(row["cell"]))
    if not tiles:
        sys.exit(f"placement_png: no placed cells in {arguments.cells}")

    columns = max(x for x, _ in tiles) + 1
    rows = max(y for _, y in tiles) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = bytearray(BACKGROUND * (width * height))
    for (x, y), colours in tiles.items():
        # the most frequent unit of the tile
        rgb = max(set(colours), key=colours.count)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(rgb)
    write_png(arguments.png, width, height, pixels)
    print(f"placement_png: {len(tiles)} tiles, {width} x {height} pixels")


if __name__ == "__main__":
    main()
