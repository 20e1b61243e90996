#!/usr/bin/env python3
"""Scan shift simulation of the placed netlist through every chain."""

import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLACED = ROOT / "build/flow/results/asap7/itp/base/3_place.odb"
CELL_MODELS = ["AO", "INVBUF", "OA", "SIMPLE"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=str(PLACED), help="database with stitched chains")
    parser.add_argument("--damage", help="Tcl script applied to the database before the netlist is written")
    parser.add_argument("--work", default=str(ROOT / "build/scan"), help="build folder")
    args = parser.parse_args()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Write the netlist from the database
    netlist = work / "itp_scan.v"
    script = work / "write_netlist.tcl"
    lines = [f"read_db {pathlib.Path(args.odb).resolve()}"]
    if args.damage:
        lines.append(f"source {pathlib.Path(args.damage).resolve()}")
    lines.append(f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {netlist}")
    script.write_text("\n".join(lines) + "\n")
    print(f"scan: writing the netlist of {args.odb}", flush=True)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                            capture_output=True, text=True, timeout=900)
    if result.returncode != 0 or not netlist.is_file():
        print(result.stdout + result.stderr)
        print("scan: FAIL, no netlist")
        return 1

    # Map the LVT and SLVT cells to the kit's RVT models
    mapped = work / "itp_scan_rvt.v"
    mapped.write_text(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", netlist.read_text()))

    # Compile with Icarus
    cells = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    models = [str(next(cells.glob(f"asap7sc7p5t_{group}_RVT_TT_*.v"))) for group in CELL_MODELS]
    macros = sorted(str(path) for path in (ROOT / "macros").glob("*.v"))
    image = work / "itp_scan.vvp"
    print("scan: compiling", flush=True)
    result = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "itp_scan_tb",
                             str(ROOT / "sim/itp_scan_tb.sv"), str(mapped), str(ROOT / "sim/scan_cells.v"),
                             *models, *macros], capture_output=True, text=True, timeout=900)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        print("scan: FAIL, Icarus could not compile the netlist")
        return 1

    # Shift and read the verdict
    print("scan: simulating at 100 MHz", flush=True)
    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=1800)
    print(result.stdout, end="")
    verdicts = [line for line in result.stdout.splitlines() if re.match(r"scan: (PASS|FAIL)", line)]
    if result.returncode != 0 or verdicts != ["scan: PASS"]:
        print(result.stderr, end="")
        if not verdicts:
            print("scan: FAIL, no verdict")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
