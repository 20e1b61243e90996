#!/usr/bin/env python3
"""ECO patch netlist"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# A qi port is the output of the start's own inverter on a flop's QN, which
# saves the patch an inverter of its own where a mapped cell needs q
KINDS_IN = {"q", "qn", "qi", "d", "port", "net", "clock"}
# An out port drives a top-level output in place of the output's old driver
KINDS_OUT = {"next", "open", "out"}
PORT_PATTERN = re.compile(r"^\s*(input|output)\s+(?:wire\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*\\(\S+)")


def read_ports(text):
    ports = []
    for line in text.splitlines():
        match = PORT_PATTERN.match(line)
        if not match:
            continue
        direction, _, msb, lsb, name = match.groups()
        kind, dot, target = name.partition(".")
        if not dot or not target:
            sys.exit(f"eco-netlist: port '\\{name}' names no kind and target")
        allowed = KINDS_IN if direction == "input" else KINDS_OUT
        if kind not in allowed:
            sys.exit(f"eco-netlist: {direction} '\\{name}' has kind '{kind}', expected one of {sorted(allowed)}")
        width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
        low = min(int(msb), int(lsb)) if msb is not None else 0
        if kind == "clock" and width > 1:
            sys.exit(f"eco-netlist: clock '\\{name}' must be one bit")
        ports.append({"direction": direction, "kind": kind, "target": target, "name": name,
                      "width": width, "low": low})
    return ports


def wrapper_text(module, ports):
    # The database has only QN on every flop, so each q port is fed from a
    # qn port through an inverter that synthesis absorbs
    lines = [f"module eco_wrapper ("]
    declarations = []
    connections = []
    for port in ports:
        outer = port["name"]
        if port["kind"] == "q":
            outer = "qn." + port["target"]
        vector = f"[{port['low'] + max(port['width'], 1) - 1}:{port['low']}] " if port["width"] else ""
        declarations.append(f"  {port['direction']} {vector}\\{outer} ")
        value = f"~\\{outer} " if port["kind"] == "q" else f"\\{outer} "
        connections.append(f"    .\\{port['name']} ({value})")
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append(f"  {module} patch (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def yosys_script(args, wrapper, patch):
    libs = args.liberty
    dont_use = " ".join(f"-dont_use {cell}" for cell in args.dont_use.split())
    lib_args = " ".join(f"-liberty {lib}" for lib in libs)
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    out = Path(args.out)
    constraints = out / "abc.constr"
    constraints.write_text(f"set_driving_cell {args.driver}\nset_load {args.load}\n")
    tie_high, tie_low = args.tie_high.split(), args.tie_low.split()
    return "\n".join([
        f"read_liberty -overwrite -setattr liberty_cell -lib {' '.join(libs)}",
        f"read_verilog -sv {patch} {wrapper}",
        "hierarchy -check -top eco_wrapper",
        f"synth -flatten -run :fine -extra-map {flow_home}/platforms/common/lcu_kogge_stone.v",
        f"synth -top eco_wrapper -run fine: -extra-map {flow_home}/platforms/common/lcu_kogge_stone.v",
        "chformal -remove",
        "rename -wire",
        "opt -purge",
        f"dfflibmap {lib_args} {dont_use}",
        "opt",
        "setundef -zero",
        abc_command(args, flow_home, lib_args, dont_use, constraints),
        "splitnets",
        "opt_clean -purge",
        f"hilomap -singleton -hicell {tie_high[0]} {tie_high[1]} -locell {tie_low[0]} {tie_low[1]}",
        f"insbuf -buf {args.buffer} A Y",
        "check -assert -mapped",
        f"tee -o {out / 'patch_stat.txt'} stat {lib_args}",
        f"write_verilog -noattr {out / 'patch_netlist.v'}",
        f"write_json {out / 'patch_netlist.json'}",
    ]) + "\n"


def abc_command(args, flow_home, lib_args, dont_use, constraints):
    if args.abc == "yosys":
        return f"abc {lib_args} {dont_use} -constr {constraints}"
    return f"abc -script {flow_home}/scripts/abc_{args.abc}.script {lib_args} {dont_use} -constr {constraints} -D {args.period}"


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patch", help="patch module, Verilog")
    parser.add_argument("--level", required=True, help="prefix of new cell and net names, such as eco_a")
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--dont-use", default="")
    parser.add_argument("--period", default="1176", help="clock period for ABC, in ps")
    parser.add_argument("--driver", default="BUFx2_ASAP7_75t_L")
    parser.add_argument("--load", default="3.898")
    parser.add_argument("--buffer", default="BUFx2_ASAP7_75t_L")
    parser.add_argument("--tie-high", default="TIEHIx1_ASAP7_75t_L H")
    parser.add_argument("--tie-low", default="TIELOx1_ASAP7_75t_L L")
    # Map with Yosys's own ABC script by default, which gave the fewest cells
    # (36 against 51 with the flow's scripts for a 4-bit saturating counter).
    # Every cell counts against the ECO's limit, and the timing step sizes
    # the few that need it.
    parser.add_argument("--abc", choices=["yosys", "area", "speed"], default="yosys")
    parser.add_argument("--yosys", default=os.environ.get("YOSYS_EXE", "yosys"))
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    patch = Path(args.patch).resolve()
    text = patch.read_text()
    modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
    if len(modules) != 1:
        sys.exit(f"eco-netlist: {patch} must hold exactly one module, found {modules}")
    ports = read_ports(text)
    print(f"eco-netlist: module {modules[0]} with {len(ports)} ports from {patch}")
    for port in ports:
        print(f"eco-netlist:   {port['direction']:6} {port['kind']:5} {port['target']} width {max(port['width'], 1)}")

    # Synthesize the patch inside a wrapper
    wrapper = out / "eco_wrapper.v"
    wrapper.write_text(wrapper_text(modules[0], ports))
    script = out / "patch_synth.ys"
    script.write_text(yosys_script(args, wrapper, patch))
    log = out / "patch_synth.log"
    print(f"eco-netlist: synthesis, log in {log}")
    with open(log, "w") as handle:
        result = subprocess.run([args.yosys, "-q", "-l", str(log), "-s", str(script)], stdout=handle,
                                stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"eco-netlist: synthesis failed, see {log}")

    netlist = json.loads((out / "patch_netlist.json").read_text())
    module = netlist["modules"]["eco_wrapper"]

    # Name every net by its bit, ports first
    net_names = {}
    bindings = []
    for name, port in module["ports"].items():
        kind, _, target = name.partition(".")
        bits = port["bits"]
        declared = next(p for p in ports if (p["kind"] == kind or (kind == "qn" and p["kind"] == "q"))
                        and p["target"] == target)
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                sys.exit(f"eco-netlist: port {name} bit {index} is the constant {bit}")
            register_bit = declared["low"] + index if declared["width"] else None
            bindings.append([port["direction"], kind, target, "" if register_bit is None else str(register_bit), bit])
            if port["direction"] == "input":
                net_names.setdefault(bit, f"port:{len(bindings) - 1}")

    cells = []
    for name, cell in module["cells"].items():
        cell_name = name.lstrip("\\")
        if cell_name.startswith("patch."):
            cell_name = cell_name[len("patch."):]
        pins = []
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    sys.exit(f"eco-netlist: {cell_name}/{pin} is tied to the constant {bit}")
                pins.append([pin, bit, cell["port_directions"][pin]])
        cells.append([cell_name, cell["type"], pins])

    # Drop the logic that serves only open outputs, which the database leaves
    # unconnected
    while True:
        read = {bit for _, _, pins in cells for _, bit, direction in pins if direction == "input"}
        read |= {binding[4] for binding in bindings if binding[0] == "output" and binding[1] != "open"}
        dead = [cell for cell in cells if not cell[1].startswith("DFF")
                and all(bit not in read for _, bit, direction in cell[2] if direction == "output")]
        if not dead:
            break
        cells = [cell for cell in cells if cell not in dead]
    bindings = [binding for binding in bindings if binding[1] != "open"]

    # Bind only the input bits that a cell reads, so that a port may cover
    # bits of a register that the patch does not use
    read = {bit for _, _, pins in cells for _, bit, direction in pins if direction == "input"}
    driven = {binding[4] for binding in bindings if binding[0] == "output"}
    unused = [binding for binding in bindings if binding[0] == "input" and binding[4] not in read | driven]
    bindings = [binding for binding in bindings if binding not in unused]
    if unused:
        print(f"eco-netlist: {len(unused)} input bits read by no cell are left unbound")

    # Keep the register names of the flip-flops and number the rest
    index = 0
    for cell in sorted(cells, key=lambda cell: cell[0]):
        if cell[1].startswith("DFF"):
            continue
        cell[0] = f"{args.level}_cell_{index}"
        index += 1
    flops = sum(cell[1].startswith("DFF") for cell in cells)
    cells = [[name, master, [[pin, bit] for pin, bit, _ in pins]] for name, master, pins in cells]

    # Write the patch as Tcl lists for the engine
    description = out / "patch.tcl"
    with open(description, "w") as handle:
        handle.write(f"set eco_module {modules[0]}\n")
        handle.write(f"set eco_level {args.level}\n")
        handle.write("set eco_bindings {\n")
        for direction, kind, target, bit, net in bindings:
            handle.write(f"  {{{direction} {kind} {tcl_word(target)} {tcl_word(bit)} {net}}}\n")
        handle.write("}\n")
        handle.write("set eco_cells {\n")
        for name, master, pins in cells:
            pin_text = " ".join(f"{{{pin} {bit}}}" for pin, bit in pins)
            handle.write(f"  {{{tcl_word(name)} {master} {{{pin_text}}}}}\n")
        handle.write("}\n")
    # Write the same patch as JSON for the netlist apply step
    twin = out / "patch.json"
    twin.write_text(json.dumps({"module": modules[0], "level": args.level, "bindings": bindings, "cells": cells},
                               indent=1) + "\n")
    print(f"eco-netlist: {len(cells)} cells, {flops} of them flip-flops, {len(bindings)} bound port bits")
    print(f"eco-netlist: patch written to {description} and {twin}")


if __name__ == "__main__":
    main()
