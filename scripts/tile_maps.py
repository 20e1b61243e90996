#!/usr/bin/env python3
"""Cell, pin and router-violation density per tile."""

import argparse
import re
import struct
import sys
import zlib

import odb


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


def colour(value):
    # Map 0..1 from dark blue through green and yellow to red
    value = max(0.0, min(1.0, value))
    stops = [(0.0, (20, 20, 80)), (0.33, (30, 150, 60)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            t = (value - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def render(path, grid, tiles_x, tiles_y, scale, macros, top):
    size = 8
    width, height = tiles_x * size, tiles_y * size
    pixels = bytearray(width * height * 3)
    for ty in range(tiles_y):
        for tx in range(tiles_x):
            value = grid[ty][tx]
            rgb = (120, 120, 120) if (tx, ty) in macros else colour(value / top if top else 0.0)
            for dy in range(size):
                row = (height - 1 - (ty * size + dy)) * width
                for dx in range(size):
                    index = (row + tx * size + dx) * 3
                    pixels[index:index + 3] = bytes(rgb)
    write_png(path, pixels, width, height)


def read_violations(path, dbu):
    boxes = []
    pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)")
    kind = None
    layer = None
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif "layer" in line and ":" in line and not line.startswith("  bbox"):
                layer = line.split(":", 1)[1].strip()
            match = pattern.search(line)
            if match:
                x0, y0, x1, y1 = (float(v) for v in match.groups())
                boxes.append(((x0 + x1) / 2, (y0 + y1) / 2, kind, layer))
    if not boxes:
        sys.exit(f"tile-maps: no violation read from {path}")
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--drc", help="router violation report")
    parser.add_argument("--tile", type=float, default=10.0, help="tile size in um")
    parser.add_argument("--out", required=True, help="output prefix")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    tile = int(args.tile * dbu)
    tiles_x = (die.xMax() - die.xMin() + tile - 1) // tile
    tiles_y = (die.yMax() - die.yMin() + tile - 1) // tile
    print(f"tile-maps: {args.odb}, {tiles_x} x {tiles_y} tiles of {args.tile} um")

    cells = [[0] * tiles_x for _ in range(tiles_y)]
    pins = [[0] * tiles_x for _ in range(tiles_y)]
    area = [[0.0] * tiles_x for _ in range(tiles_y)]
    holds = [[0] * tiles_x for _ in range(tiles_y)]
    macros = set()

    # Count cells, pins and area by the tile of each cell's centre
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            for ty in range(max(0, (box.yMin() - die.yMin()) // tile), min(tiles_y, (box.yMax() - die.yMin()) // tile + 1)):
                for tx in range(max(0, (box.xMin() - die.xMin()) // tile), min(tiles_x, (box.xMax() - die.xMin()) // tile + 1)):
                    macros.add((tx, ty))
            continue
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.isFiller():
            continue
        tx = ((box.xMin() + box.xMax()) // 2 - die.xMin()) // tile
        ty = ((box.yMin() + box.yMax()) // 2 - die.yMin()) // tile
        if not (0 <= tx < tiles_x and 0 <= ty < tiles_y):
            continue
        cells[ty][tx] += 1
        pins[ty][tx] += sum(1 for iterm in inst.getITerms() if iterm.getNet() is not None and iterm.getSigType() not in ("POWER", "GROUND"))
        area[ty][tx] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / float(tile * tile)
        if inst.getName().startswith("hold"):
            holds[ty][tx] += 1

    def summary(name, grid, unit=""):
        values = sorted(v for ty, row in enumerate(grid) for tx, v in enumerate(row) if (tx, ty) not in macros)
        median = values[len(values) // 2]
        top = values[-1]
        print(f"tile-maps: {name} per tile: median {median:.3g}{unit}, 90th {values[int(len(values) * 0.9)]:.3g}{unit}, "
              f"greatest {top:.3g}{unit}")
        return top

    for name, grid in (("cells", cells), ("pins", pins), ("area", area), ("hold buffers", holds)):
        top = summary(name, grid)
        render(f"{args.out}_{name.replace(' ', '_')}.png", grid, tiles_x, tiles_y, args.tile, macros, top)

    # Place the router's violations on the same tiles
    if args.drc:
        violations = read_violations(args.drc, dbu)
        grid = [[0] * tiles_x for _ in range(tiles_y)]
        kinds = {}
        for x, y, kind, layer in violations:
            tx = int((x - die.xMin() / dbu) / args.tile)
            ty = int((y - die.yMin() / dbu) / args.tile)
            if 0 <= tx < tiles_x and 0 <= ty < tiles_y:
                grid[ty][tx] += 1
            kinds[(kind, layer)] = kinds.get((kind, layer), 0) + 1
        print(f"tile-maps: {len(violations)} violations")
        for (kind, layer), count in sorted(kinds.items(), key=lambda item: -item[1])[:12]:
            print(f"tile-maps: {count:6d} {kind} on {layer}")
        top = summary("violations", grid)
        render(f"{args.out}_violations.png", grid, tiles_x, tiles_y, args.tile, macros, top)
        # Correlate violations with pin density
        pairs = [(pins[ty][tx], grid[ty][tx]) for ty in range(tiles_y) for tx in range(tiles_x) if (tx, ty) not in macros]
        pairs.sort()
        quarter = len(pairs) // 4
        for index, label in enumerate(("lowest", "second", "third", "highest")):
            part = pairs[index * quarter:(index + 1) * quarter]
            print(f"tile-maps: {label} quarter of tiles by pins ({part[0][0]} to {part[-1][0]} pins): "
                  f"{sum(v for _, v in part)} violations")
    print(f"tile-maps: maps written to {args.out}_*.png")


if __name__ == "__main__":
    main()
