#!/usr/bin/env python3
"""Floorplan check against the placed design and against damaged copies of it."""

import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLACED = ROOT / "build/flow/results/asap7/itp/base/3_place.odb"
CHECK = ROOT / "scripts/check_floorplan.py"


def run_check(database):
    result = subprocess.run([sys.executable, str(CHECK), str(database)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def damage(database, case, copy):
    script = copy.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nsource {case}\nwrite_db {copy}\n")
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", str(script)],
                            capture_output=True, text=True)
    return result.returncode == 0 and copy.is_file(), result.stdout + result.stderr


def main():
    database = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else PLACED
    if not database.is_file():
        sys.exit(f"test_check_floorplan: {database} is missing; run make place first")
    passed = failed = 0

    # Expect the placed design to pass
    print(f"test: {database.name} as placed")
    code, output = run_check(database)
    if code == 0 and "check_floorplan: PASS" in output:
        passed += 1
        print("  passed")
    else:
        failed += 1
        print(output)
        print("  FAILED: the placed design should pass")

    # Expect each damaged copy to fail with its own message
    with tempfile.TemporaryDirectory() as folder:
        for case in sorted((ROOT / "tests/cases").glob("*.tcl")):
            expected = next(line.split(":", 1)[1].strip() for line in case.read_text().splitlines()
                            if line.startswith("# expect:"))
            print(f"test: {case.name}, expecting '{expected}'")
            copy = pathlib.Path(folder) / f"{case.stem}.odb"
            damaged, log = damage(database, case, copy)
            if not damaged:
                failed += 1
                print(log)
                print("  FAILED: the case could not be applied")
                continue
            code, output = run_check(copy)
            named = [line for line in output.splitlines() if "FAIL" in line and expected in line]
            if code == 1 and named:
                passed += 1
                print(f"  passed: {named[0].strip()}")
            else:
                failed += 1
                print(output)
                print("  FAILED: the check did not catch it")

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
