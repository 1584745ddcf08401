#!/usr/bin/env python3
"""Small PNG of a placed or routed nextpnr-ecp5 design, one colour a unit."""

import argparse
import json
import re
import struct
import sys
import zlib

COLUMNS, ROWS = 126, 95
SCALE = 5

# Unit colours, by the start of the cell name below core.channel[c].channel.
UNITS = [
    ("engine", (200, 40, 40), (255, 140, 120)),
    ("stripe", (40, 90, 200), (120, 170, 255)),
    ("sequencer", (30, 150, 60), (130, 220, 140)),
    ("port_slice", (150, 60, 170), (210, 150, 230)),
]
OTHER_CHANNEL = ((120, 120, 120), (190, 190, 190))
SHARED = (230, 170, 20)
DSP_ROWS = (10, 34, 58)
EBR_ROWS = (22, 46, 70, 82)


def colour(name):
    match = re.match(r"core\.channel\[(\d)\]\.channel\.(.*)", name)
    if not match:
        return SHARED
    channel, unit = int(match.group(1)), match.group(2)
    for prefix, first, second in UNITS:
        if unit.startswith(prefix):
            return (first, second)[channel]
    return OTHER_CHANNEL[channel]


def location(cell):
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    if not match:
        return None
    return int(match.group(1)), int(match.group(2))


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit(f"placement_png: expected one module, found {len(modules)}")
    cells = next(iter(modules.values()))["cells"]

    tiles = {}
    placed = 0
    for name, cell in cells.items():
        where = location(cell)
        if where is None:
            continue
        placed += 1
        tiles.setdefault(where, []).append(colour(name))
    if placed == 0:
        sys.exit("placement_png: no cell carries a NEXTPNR_BEL placement")

    width, height = COLUMNS * SCALE, ROWS * SCALE
    pixels = bytearray([255] * (width * height * 3))
    for y in range(ROWS):
        shade = (225, 225, 235) if y in DSP_ROWS else (235, 245, 225) if y in EBR_ROWS else None
        if shade:
            for x in range(COLUMNS):
                tiles.setdefault((x, y), [])
                for dy in range(SCALE):
                    for dx in range(SCALE):
                        offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                        pixels[offset:offset + 3] = bytes(shade)
    for (x, y), colours in tiles.items():
        if not colours or x >= COLUMNS or y >= ROWS:
            continue
        counts = {}
        for item in colours:
            counts[item] = counts.get(item, 0) + 1
        main_colour = max(counts, key=counts.get)
        fill = min(SCALE, 1 + len(colours) // 4)
        for dy in range(fill):
            for dx in range(fill):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(main_colour)
    write_png(args.png, width, height, pixels)
    print(f"placement_png: {placed} cells drawn into {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
