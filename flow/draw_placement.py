#!/usr/bin/env python3
"""Draw the placement of a nextpnr JSON netlist as a PNG, coloured by unit."""

import argparse
import ast
import json
import re
import struct
import sys
import zlib

# cell name prefix, label, colour
GROUPS = [
    ("core.lookup.", "lookup (classifier, trie walkers)", (40, 90, 220)),
    ("core.meter.", "meter engine", (220, 40, 40)),
    ("core.refill.", "refill walker", (240, 140, 140)),
    ("pair_a.", "pair A (MACs, forwarder)", (30, 160, 60)),
    ("pair_b.", "pair B (MACs, forwarder)", (120, 200, 60)),
    ("trie_sram.", "trie SRAM controller", (120, 60, 200)),
    ("meter_sram.", "meter SRAM controller", (200, 60, 160)),
    ("core.registers.", "host registers and commit", (240, 160, 20)),
    ("core.commit.", "host registers and commit", (240, 160, 20)),
    ("host_port.", "quad-SPI target and supervisor", (150, 100, 40)),
    ("fail_open.", "quad-SPI target and supervisor", (150, 100, 40)),
]
OTHER = ("other", (150, 150, 150))

# Cells counted against a region; the I/O cells sit outside every region
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")
SCALE = 5


def group_of(name):
    for prefix, label, colour in GROUPS:
        if name.startswith(prefix):
            return label, colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def read_regions(path):
    with open(path) as handle:
        tree = ast.parse(handle.read(), path)
    for node in tree.body:
        if isinstance(node, ast.Assign) and any(getattr(target, "id", "") == "REGIONS" for target in node.targets):
            return ast.literal_eval(node.value)
    sys.exit("draw_placement: %s has no REGIONS table" % path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="JSON written by nextpnr --write after placement")
    parser.add_argument("png")
    parser.add_argument("--regions", help="floorplan script whose regions are outlined and counted")
    args = parser.parse_args()
    regions = read_regions(args.regions) if args.regions else []

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = next(iter(design["modules"].values()))

    # Collect the tile of every placed cell
    tiles = {}
    extent = [0, 0]
    inside = {}
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL") or cell.get("attributes", {}).get("BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        extent = [max(extent[0], x), max(extent[1], y)]
        tiles.setdefault((x, y), {}).setdefault(group_of(name), 0)
        tiles[(x, y)][group_of(name)] += 1
        for region, (x0, y0, x1, y1), prefixes in regions:
            for prefix in prefixes:
                if name.startswith(prefix) and cell["type"] in LOGIC_TYPES:
                    entry = inside.setdefault((region, prefix), [0, 0])
                    entry[0] += x0 <= x <= x1 and y0 <= y <= y1
                    entry[1] += 1
    if not tiles:
        sys.exit("draw_placement: no placed cells in %s" % args.netlist)

    # Colour each tile after the unit with most cells in it
    width, height = (extent[0] + 1) * SCALE, (extent[1] + 1) * SCALE
    pixels = bytearray([255]) * (width * height * 3)
    for (x, y), counts in tiles.items():
        label, colour = max(counts.items(), key=lambda item: item[1])[0]
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                offset = ((y * SCALE + dy) * width + x * SCALE + dx) * 3
                pixels[offset:offset + 3] = bytes(colour)

    # Outline the regions in black
    for region, (x0, y0, x1, y1), prefixes in regions:
        left, top = x0 * SCALE, y0 * SCALE
        right, bottom = min((x1 + 1) * SCALE, width) - 1, min((y1 + 1) * SCALE, height) - 1
        for px in range(left, right + 1):
            for py in (top, bottom):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = b"\x00\x00\x00"
        for py in range(top, bottom + 1):
            for px in (left, right):
                pixels[(py * width + px) * 3:(py * width + px) * 3 + 3] = b"\x00\x00\x00"
    write_png(args.png, width, height, pixels)

    # Report where each unit sits
    print("draw_placement: %s, %d x %d tiles" % (args.png, extent[0] + 1, extent[1] + 1))
    sums = {}
    for (x, y), counts in tiles.items():
        for (label, colour), count in counts.items():
            entry = sums.setdefault(label, [0, 0, 0, colour])
            entry[0] += count
            entry[1] += x * count
            entry[2] += y * count
    for label, (count, total_x, total_y, colour) in sorted(sums.items()):
        print("  %-34s rgb%-15s %6d cells, centre x %5.1f y %5.1f" % (label, colour, count, total_x / count, total_y / count))
    for (region, prefix), (count_inside, count) in sorted(inside.items()):
        print("  region %-6s %-16s %6d of %6d logic cells inside (%.1f%%)" % (region, prefix, count_inside, count,
                                                                           100.0 * count_inside / count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
