#!/usr/bin/env python3
"""Macro models against their LEF pins."""

import os
import pathlib
import re
import sys

LEF_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
SUPPLIES = {"VDD", "VSS"}


def lef_pins(path):
    pins = {}
    text = path.read_text()
    for name, body in re.findall(r"^\s*PIN (\S+)[ \t]*$(.*?)^\s*END \1[ \t]*$", text, re.S | re.M):
        base = name.split("[")[0]
        if base in SUPPLIES:
            continue
        direction = re.search(r"DIRECTION (\w+)", body).group(1).lower()
        index = int(name[len(base) + 1:-1]) if "[" in name else 0
        width, seen = pins.get(base, (0, direction))
        if seen != direction:
            sys.exit(f"{path.name}: {base} has two directions")
        pins[base] = (max(width, index + 1), direction)
    return pins


def model_pins(path):
    text = re.sub(r"//.*", "", path.read_text())
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    pins = {}
    for line in header.group(2).split(","):
        found = re.match(r"\s*(input|output)\s+(?:reg\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*$", line)
        if not found:
            sys.exit(f"{path}: can't read port '{line.strip()}'")
        direction, high, low, name = found.groups()
        pins[name] = (int(high) - int(low) + 1 if high else 1, direction)
    return header.group(1), pins


def main():
    failed = 0
    for name in sys.argv[1:]:
        path = pathlib.Path(name)
        module, model = model_pins(path)
        lef = lef_pins(LEF_DIR / f"{module}.lef")
        problems = [f"{pin}: LEF {lef.get(pin)}, model {model.get(pin)}"
                    for pin in sorted(set(lef) | set(model)) if lef.get(pin) != model.get(pin)]
        print(f"{path}: {module}, {len(model)} ports, " + ("FAIL" if problems else "pins match the LEF"))
        for problem in problems:
            print(f"  {problem}")
        failed += bool(problems)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
