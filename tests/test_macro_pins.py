#!/usr/bin/env python3
"""Macro models against their LEF pins, and a model that must fail."""

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECK = ROOT / "macros/check_pins.py"


def run(paths):
    result = subprocess.run([sys.executable, str(CHECK), *map(str, paths)], capture_output=True, text=True)
    print(result.stdout + result.stderr, end="")
    return result.returncode


def main():
    passed = failed = 0

    # Expect every committed model to match
    print("test: committed models")
    if run(sorted((ROOT / "macros").glob("*.v"))) == 0:
        passed += 1
    else:
        failed += 1
        print("  FAILED: a committed model differs from its LEF")

    # Expect the misnamed mask pin to be caught
    print("test: misnamed mask pin")
    if run([ROOT / "tests/cases/fakeregfile_128x64_misnamed.v"]) == 1:
        passed += 1
    else:
        failed += 1
        print("  FAILED: the check did not catch it")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
