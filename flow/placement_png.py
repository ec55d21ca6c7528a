#!/usr/bin/env python3
"""Placement picture of a nextpnr design

From a routed JSON (--write) the cells are coloured by unit. From a placed
SVG (--placed-svg) each tile is shaded by the number of cells placed in it.
"""

import json
import re
import struct
import sys
import zlib

SCALE = 5
UNITS = [
    ("u_tx_link", (230, 60, 60)),
    ("u_generators", (240, 160, 40)),
    ("u_capture", (60, 160, 230)),
    ("u_correlator", (60, 190, 90)),
    ("u_peak", (20, 110, 60)),
    ("u_rx_link", (170, 80, 200)),
    ("u_host", (120, 120, 120)),
    ("", (200, 200, 200)),
]
BEL = re.compile(r"X(\d+)/Y(\d+)/")


def unit_colour(name):
    for prefix, colour in UNITS:
        if name.startswith(prefix) or f".{prefix}." in name or name.startswith("\\" + prefix):
            return colour
    return UNITS[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


SVG_RECT = re.compile(r'<rect x="([\d.]+)" y="([\d.]+)" width="[\d.]+" height="[\d.]+" stroke="[^"]+" fill="(#[0-9A-Fa-f]{6})"/>')
SVG_TILE = 50.0


def from_svg(path, out):
    # Count the placed cells of every tile and shade the tile by the count
    counts = {}
    for line in open(path):
        match = SVG_RECT.match(line)
        if not match:
            continue
        column = int(float(match.group(1)) // SVG_TILE)
        row = int(float(match.group(2)) // SVG_TILE)
        counts[(column, row)] = counts.get((column, row), 0) + 1
    if not counts:
        print("placement_png: no placed cells found in the SVG")
        return 1
    columns = max(c for c, _ in counts) + 1
    rows = max(r for _, r in counts) + 1
    peak = max(counts.values())
    width, height = columns * SCALE, rows * SCALE
    pixels = [[255] * (width * 3) for _ in range(height)]
    for (column, row), count in counts.items():
        level = int(230 * count / peak)
        colour = (230 - level, 230 - level // 2, 255)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = (column * SCALE + dx) * 3
                pixels[row * SCALE + dy][offset:offset + 3] = colour
    write_png(out, width, height, pixels)
    print(f"placement_png: {sum(counts.values())} cells in {len(counts)} tiles of a {columns} x {rows} grid")
    return 0


def main():
    if len(sys.argv) != 3:
        print("usage: placement_png.py ROUTED.json|PLACED.svg OUT.png")
        return 2
    if sys.argv[1].endswith(".svg"):
        return from_svg(sys.argv[1], sys.argv[2])
    design = json.load(open(sys.argv[1]))
    top = next(iter(design["modules"].values()))

    # Colour each tile by the unit with the most cells in it
    votes = {}
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = BEL.match(bel)
        if match:
            tile = votes.setdefault((int(match.group(1)), int(match.group(2))), {})
            colour = unit_colour(name)
            tile[colour] = tile.get(colour, 0) + 1
    if not votes:
        print("placement_png: no placed cells found")
        return 1
    placed = [(x, y, max(tile, key=tile.get)) for (x, y), tile in votes.items()]

    columns = max(x for x, _, _ in placed) + 1
    rows = max(y for _, y, _ in placed) + 1
    width, height = columns * SCALE, rows * SCALE
    pixels = [[255] * (width * 3) for _ in range(height)]
    for x, y, colour in placed:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = (x * SCALE + dx) * 3
                pixels[y * SCALE + dy][offset:offset + 3] = colour
    write_png(sys.argv[2], width, height, pixels)
    print(f"placement_png: {sum(sum(t.values()) for t in votes.values())} cells in {len(placed)} tiles"
          f" of a {columns} x {rows} grid")
    return 0


if __name__ == "__main__":
    sys.exit(main())
