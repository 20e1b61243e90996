#!/usr/bin/env python3
"""ECO DEF with one held wire moved by a track"""

import re
import sys

source, target, touched_path = sys.argv[1:4]
with open(touched_path) as handle:
    touched = {line.strip() for line in handle if line.strip()}

inside = False
moved = None
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        if inside and moved is None:
            match = re.match(r"^\s+- (\S+)", line)
            if match:
                name = match.group(1)
            point = re.search(r"\+ ROUTED (\S+) \( (\d+) ", line)
            if point and name not in touched:
                x = int(point.group(2))
                line = line.replace(f"( {x} ", f"( {x + 36} ", 1)
                moved = name
        writer.write(line)

if moved is None:
    sys.exit("held_wire_moved: no held wire found")
print(f"held_wire_moved: moved the first point of {moved} by 36 units")
