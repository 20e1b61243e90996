#!/usr/bin/env python3
"""Four-state start-up simulation of the RTL in Icarus."""

import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL files")
    parser.add_argument("--work", default=str(ROOT / "build" / "fourstate"), help="build folder")
    args = parser.parse_args()

    # Collect the design's files from design.json, taken from the given folder
    design = json.loads((ROOT / "design.json").read_text())
    rtl = pathlib.Path(args.rtl)
    files = [str(rtl / pathlib.Path(name).name) for name in design["files"]]
    models = sorted(str(path) for path in (ROOT / "macros").glob("*.v"))
    bench = [str(ROOT / "sim" / "ICGx1_ASAP7_75t_L.v"), str(ROOT / "sim" / "itp_fourstate_tb.sv")]
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    image = work / "itp_fourstate.vvp"

    # Compile with Icarus
    print(f"fourstate: compiling {len(files)} RTL files from {rtl}", flush=True)
    compile_run = subprocess.run(
        ["iverilog", "-g2012", "-o", str(image), "-s", "itp_fourstate_tb", *files, *models, *bench],
        capture_output=True, text=True, timeout=600)
    if compile_run.returncode != 0:
        print(compile_run.stdout + compile_run.stderr)
        print("fourstate: FAIL, Icarus could not compile the design")
        return 1

    # Run and read the verdict
    print("fourstate: running", flush=True)
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=600)
    print(run.stdout, end="")
    lines = [line for line in run.stdout.splitlines() if line.startswith("fourstate: PASS") or line.startswith("fourstate: FAIL")]
    if run.returncode != 0 or lines != ["fourstate: PASS"]:
        print(run.stderr, end="")
        print("fourstate: FAIL, no clean verdict" if not lines else "", end="")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
