#!/usr/bin/env python3
"""Keep-out check of the streamed GDS: no shape on M1 to M4 inside the keep-out.

The database check (check_floorplan.py --routed) reads wires and vias, but
the database's Python binding cannot give the size of the router's patch
rectangles. This check reads every drawn shape of the GDS instead, patches
included. The layer numbers come from the platform's KLayout technology
file, and the keep-out from the floorplan settings: an 18 um square whose
centre lies 60 um from the west edge of the die, at mid-height. The die is
the GDS's DIEAREA shape.

Usage: check_gds_keepout.py GDS
"""

import os
import re
import sys

import klayout.db as kdb

KEEPOUT_SIDE = 18.0
KEEPOUT_OFFSET = 60.0
LAYERS = ("M1", "M2", "M3", "M4")


def layer_map():
    """Return {name: (layer, datatype)} from the platform's technology file."""
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyt")
    text = open(path).read()
    found = dict((name, (int(l), int(d))) for name, l, d in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text))
    missing = [name for name in LAYERS + ("DIEAREA",) if name not in found]
    if missing:
        sys.exit(f"check_gds_keepout: FAIL, {path} names no layer for {missing}")
    return found


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    numbers = layer_map()
    layout = kdb.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    die_index = layout.find_layer(*numbers["DIEAREA"])
    if die_index is None:
        sys.exit("check_gds_keepout: FAIL, the GDS has no DIEAREA layer")
    die = kdb.Region(top.begin_shapes_rec(die_index)).bbox().to_dtype(layout.dbu)
    if die.empty():
        sys.exit("check_gds_keepout: FAIL, the DIEAREA layer is empty")
    middle = (die.bottom + die.top) / 2.0
    keepout = kdb.DBox(die.left + KEEPOUT_OFFSET - KEEPOUT_SIDE / 2, middle - KEEPOUT_SIDE / 2,
                       die.left + KEEPOUT_OFFSET + KEEPOUT_SIDE / 2, middle + KEEPOUT_SIDE / 2)
    print(f"check_gds_keepout: {sys.argv[1]}, die {die.width():.3f} x {die.height():.3f} um, keep-out {keepout}")
    area = kdb.Region(keepout.to_itype(layout.dbu))
    failures = 0
    for name in LAYERS:
        for suffix in ("", ".PIN"):
            if name + suffix not in numbers:
                continue
            index = layout.find_layer(*numbers[name + suffix])
            shapes = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index))
            if suffix == "" and shapes.is_empty():
                print(f"  FAIL  {name} holds no shape at all, so the layer map does not fit this GDS")
                failures += 1
                continue
            inside = shapes & area
            ok = inside.is_empty()
            boxes = [str(p.bbox().to_dtype(layout.dbu)) for p in list(inside.each())[:3]]
            print(f"  {'ok   ' if ok else 'FAIL '} no {name}{suffix} shape in the keep-out ({inside.count()} found {boxes})")
            failures += 0 if ok else 1
    if failures:
        print(f"check_gds_keepout: FAIL, {failures} problems")
        sys.exit(1)
    print("check_gds_keepout: PASS")


if __name__ == "__main__":
    main()
