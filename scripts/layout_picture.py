#!/usr/bin/env python3
"""Layout picture of a placed or routed design"""

import argparse
import struct
import sys
import zlib

import odb

SCALE = 4
BACKGROUND = (16, 16, 24)
ROWS = (44, 44, 56)
MACRO = (60, 110, 200)
MACRO_EDGE = (170, 200, 255)
KEEPOUT = (230, 60, 60)
PIN_COLOURS = {"M4": (255, 200, 40), "M5": (60, 220, 220), "M6": (240, 120, 240), "M7": (150, 255, 120)}


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixel", type=float, default=0.25, help="um per pixel")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    step = args.pixel * dbu
    width = int((die.xMax() - die.xMin()) / step) + 1
    height = int((die.yMax() - die.yMin()) / step) + 1
    print(f"layout-picture: {args.odb}, {width} x {height} pixels at {args.pixel} um")

    def span(low, high, origin, limit):
        return range(max(0, int((low - origin) / step)), min(limit, int((high - origin) / step) + 1))

    def fill(box, rgb, pixels):
        for y in span(box.yMin(), box.yMax() - 1, die.yMin(), height):
            for x in span(box.xMin(), box.xMax() - 1, die.xMin(), width):
                pixels[y * width + x] = rgb

    def outline(box, rgb, pixels, thick=1):
        xs = span(box.xMin(), box.xMax() - 1, die.xMin(), width)
        ys = span(box.yMin(), box.yMax() - 1, die.yMin(), height)
        for t in range(thick):
            for x in xs:
                pixels[ys[t] * width + x] = rgb
                pixels[ys[-1 - t] * width + x] = rgb
            for y in ys:
                pixels[y * width + xs[t]] = rgb
                pixels[y * width + xs[-1 - t]] = rgb

    pixels = [BACKGROUND] * (width * height)

    # Draw rows, then shade each pixel by the standard-cell area over it
    for row in block.getRows():
        fill(row.getBBox(), ROWS, pixels)
    occupancy = [0.0] * (width * height)
    cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        cells += 1
        box = inst.getBBox()
        for y in span(box.yMin(), box.yMax() - 1, die.yMin(), height):
            for x in span(box.xMin(), box.xMax() - 1, die.xMin(), width):
                occupancy[y * width + x] += 1.0
    bin_size = 16
    bins_x = (width + bin_size - 1) // bin_size
    bins_y = (height + bin_size - 1) // bin_size
    share = [0.0] * (bins_x * bins_y)
    for y in range(height):
        for x in range(width):
            share[(y // bin_size) * bins_x + x // bin_size] += min(1.0, occupancy[y * width + x])
    # Stretch the colours over the filled bins' range of density
    filled = sorted(value / float(bin_size * bin_size) for value in share if value > 0.0)
    low = filled[len(filled) // 20]
    high = filled[-1]
    print(f"layout-picture: cell density per {bin_size * args.pixel:.0f} um bin {low:.2f} (5th percentile) to {high:.2f}")
    for y in range(height):
        for x in range(width):
            if occupancy[y * width + x] <= 0.0:
                continue
            value = share[(y // bin_size) * bins_x + x // bin_size] / float(bin_size * bin_size)
            density = max(0.0, min(1.0, (value - low) / (high - low))) if high > low else 1.0
            pixels[y * width + x] = (int(30 + 210 * density), int(70 + 150 * density), int(40 + 20 * density))

    # Draw macros and the keep-out over the cells
    macros = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros += 1
            fill(inst.getBBox(), MACRO, pixels)
            outline(inst.getBBox(), MACRO_EDGE, pixels)
    blockages = 0
    for blockage in block.getBlockages():
        blockages += 1
        box = blockage.getBBox()
        outline(box, KEEPOUT, pixels, thick=3)
        for y in span(box.yMin(), box.yMax() - 1, die.yMin(), height):
            for x in span(box.xMin(), box.xMax() - 1, die.xMin(), width):
                if (x + y) % 6 == 0:
                    pixels[y * width + x] = KEEPOUT

    # Mark each pin on its edge, by layer, three pixels deep
    pins = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                rgb = PIN_COLOURS.get(box.getTechLayer().getName(), (255, 255, 255))
                grown = odb.Rect(box.xMin() - int(3 * step), box.yMin() - int(3 * step),
                                 box.xMax() + int(3 * step), box.yMax() + int(3 * step))
                fill(grown, rgb, pixels)
                pins += 1
    if macros == 0 or cells == 0 or pins == 0:
        sys.exit(f"layout-picture: {macros} macros, {cells} cells, {pins} pins; nothing to draw")

    flat = bytearray()
    for y in range(height - 1, -1, -1):
        for x in range(width):
            flat.extend(pixels[y * width + x])
    write_png(args.out, flat, width, height)
    print(f"layout-picture: {cells} cells, {macros} macros, {blockages} blockages, {pins} pins written to {args.out}")


if __name__ == "__main__":
    main()
