#!/usr/bin/env python3
"""Draw a small PNG of a routed nextpnr-ecp5 design, one colour per top-level unit.

Reads the JSON that nextpnr writes with --write and colours each placed
cell by the first levels of its hierarchical name. A legend of colours and
cell counts is printed, since the picture itself carries no text.
"""
import argparse
import json
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (220, 190, 255), (170, 110, 40), (128, 0, 0), (170, 255, 195),
    (128, 128, 0), (255, 215, 180), (0, 0, 128), (128, 128, 128), (255, 255, 255),
]


def unit_of(name, attributes, depth):
    path = attributes.get("hdlname", "")
    # flow/legalise_order.py marks the capture and history cells with a leading '~'
    parts = path.split(" ") if path else re.split(r"[.]", name.lstrip("~"))
    parts = [p for p in parts if p and not p.startswith("$")]
    if len(parts) <= 1:
        return "top"
    return ".".join(parts[:min(depth, len(parts) - 1)])


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as fh:
        fh.write(b"\x89PNG\r\n\x1a\n")
        fh.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        fh.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        fh.write(chunk(b"IEND", b""))


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("routed_json")
    ap.add_argument("png")
    ap.add_argument("--scale", type=int, default=3)
    ap.add_argument("--depth", type=int, default=2)
    args = ap.parse_args()

    design = json.load(open(args.routed_json))
    module = next(iter(design["modules"].values()))
    cells = []
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        cells.append((int(match.group(1)), int(match.group(2)), unit_of(name, cell["attributes"], args.depth)))
    if not cells:
        sys.exit("placement_png: no placed cells in the design")

    counts = {}
    for _, _, unit in cells:
        counts[unit] = counts.get(unit, 0) + 1
    units = sorted(counts, key=lambda u: -counts[u])
    colour = {u: PALETTE[i % len(PALETTE)] for i, u in enumerate(units)}

    columns = max(c[0] for c in cells) + 1
    rows = max(c[1] for c in cells) + 1
    width, height = columns * args.scale, rows * args.scale
    pixels = bytearray([24, 24, 24] * width * height)
    occupancy = {}
    for x, y, unit in cells:
        occupancy.setdefault((x, y), {}).setdefault(unit, 0)
        occupancy[(x, y)][unit] += 1
    for (x, y), units_here in occupancy.items():
        unit = max(units_here, key=units_here.get)
        for dy in range(args.scale):
            for dx in range(args.scale):
                offset = ((y * args.scale + dy) * width + x * args.scale + dx) * 3
                pixels[offset:offset + 3] = bytes(colour[unit])
    write_png(args.png, pixels, width, height)

    for unit in units:
        print(f"{unit:40s} rgb{colour[unit]} {counts[unit]} cells")


if __name__ == "__main__":
    main()
