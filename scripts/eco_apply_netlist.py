#!/usr/bin/env python3
"""ECO patch applied to a synthesized netlist"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^  (\w+) (\\\S+ |\w+) \(\n(.*?)^  \);\n", re.M | re.S)
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
ATTRIBUTE = re.compile(r"^  \(\*.*\*\)\n\Z")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
WIRE = re.compile(r"^\s*wire\s+(\\\S+|\w+)\s*;\n", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}


def net_key(text):
    return text.strip()


def net_text(key):
    return key + " " if key.startswith("\\") else key


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.strip().lstrip("\\"))


def is_register(cell_type):
    return cell_type.startswith(("DFF", "SDF"))


def read_netlist(path):
    text = Path(path).read_text()
    instances = []
    for match in INSTANCE.finditer(text):
        cell_type, name, body = match.groups()
        pins = []
        for line in body.splitlines():
            connection = CONNECTION.match(line)
            if not connection:
                sys.exit(f"eco-apply: cannot read the line '{line.strip()}' of {name.strip()}")
            pins.append([connection.group(1), net_key(connection.group(2))])
        instances.append({"type": cell_type, "name": name.strip(), "pins": pins,
                          "span": [match.start(), match.end()]})
    ends = len(re.findall(r"^  \);$", text, re.M))
    if ends != len(instances):
        sys.exit(f"eco-apply: {path} has {ends} cell ends but {len(instances)} cells could be read")
    ports = {}
    for direction, msb, lsb, name in PORT.findall(text):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return text, instances, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="start netlist, flat Verilog from Yosys")
    parser.add_argument("patch", help="patch.json from eco_netlist.py")
    parser.add_argument("--out", required=True, help="patched netlist")
    parser.add_argument("--report", help="cell counts as JSON")
    args = parser.parse_args()

    text, instances, ports = read_netlist(args.netlist)
    patch = json.loads(Path(args.patch).read_text())
    level = patch["level"]
    print(f"eco-apply: {len(instances)} cells in {args.netlist}, patch {patch['module']} of {level}")

    # Index the registers and the nets
    registers = {}
    by_name = {}
    for instance in instances:
        by_name[instance["name"]] = instance
        if is_register(instance["type"]):
            registers[register_key(instance["name"])] = instance
    pin_count = defaultdict(int)
    for instance in instances:
        for _, net in instance["pins"]:
            pin_count[net] += 1

    def register(target, bit):
        name = target if bit == "" else f"{target}[{bit}]"
        if name in registers:
            return registers[name]
        if bit == "" and f"{target}[0]" in registers:
            return registers[f"{target}[0]"]
        sys.exit(f"eco-apply: no register {name} in the netlist")

    def pin_net(instance, pin):
        for name, net in instance["pins"]:
            if name == pin:
                return net
        return None

    # Find the inverter that a flop's QN drives, for a qi binding
    loads_of = defaultdict(list)
    for instance in instances:
        for name, net in instance["pins"]:
            if name != "Y":
                loads_of[net].append(instance)

    def inverter_output(flop):
        qn = pin_net(flop, "QN")
        for load in loads_of.get(qn, []):
            if load["type"].startswith("INV") and pin_net(load, "A") == qn:
                return pin_net(load, "Y")
        sys.exit(f"eco-apply: no inverter on the QN of {flop['name']}")

    new_nets = []

    def fresh_net(name):
        if name in pin_count or name in ports:
            sys.exit(f"eco-apply: net {name} is already in the netlist")
        new_nets.append(name)
        pin_count[name] = 0
        return name

    # Bind the patch's ports to the netlist's nets
    net_of = {}
    clock_of = {}
    replaced = []
    driven = []
    for direction, kind, target, bit, net_bit in patch["bindings"]:
        if kind == "qn":
            flop = register(target, bit)
            net = pin_net(flop, "QN")
            if not net:
                net = fresh_net(f"{level}_qn_{len(new_nets)}")
                flop["pins"].append(["QN", net])
                flop["edited"] = True
            net_of[net_bit] = net
        elif kind == "qi":
            net_of[net_bit] = inverter_output(register(target, bit))
        elif kind == "d":
            net_of[net_bit] = pin_net(register(target, bit), "D")
        elif kind == "port":
            name = target if bit == "" else f"{target}[{bit}]"
            if ports.get(name) != "input":
                sys.exit(f"eco-apply: no input port {name}")
            net_of[net_bit] = name
        elif kind == "net":
            name = target if bit == "" else f"{target}[{bit}]"
            # A name that is not a plain identifier, such as a net named
            # after its RTL signal, is written escaped
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                name = "\\" + name
            if name not in pin_count or name in ports:
                sys.exit(f"eco-apply: no internal net {name} in the netlist")
            net_of[net_bit] = name
        elif kind == "clock":
            clock_of[net_bit] = pin_net(register(target, bit), "CLK")
        elif kind == "next":
            replaced.append([register(target, bit), net_bit])
        elif kind == "out":
            name = target if bit == "" else f"{target}[{bit}]"
            if ports.get(name) != "output":
                sys.exit(f"eco-apply: no output port {name}")
            net_of[net_bit] = name
            driven.append(name)
        else:
            sys.exit(f"eco-apply: binding kind {kind} is not known")
    print(f"eco-apply: {len(patch['bindings'])} port bits bound, {len(replaced)} D pins to replace")

    # Move the old driver of each output port that the patch drives, and
    # every other pin on that net, to a net of their own
    old_nets = []
    for port in driven:
        moved = fresh_net(f"{level}_old_{len(new_nets)}")
        for instance in instances:
            for pair in instance["pins"]:
                if pair[1] == port:
                    pair[1] = moved
                    instance["edited"] = True
                    pin_count[moved] += 1
        pin_count[port] = 0
        old_nets.append(moved)
        print(f"eco-apply: output {port} given to the patch")

    # Create the cells, nets named by the patch's bits
    added = []
    for name, master, pins in patch["cells"]:
        if "\\" + name in by_name or name in by_name:
            sys.exit(f"eco-apply: {name} is already in the netlist")
        connections = []
        for pin, bit in pins:
            if bit in clock_of:
                net = clock_of[bit]
            else:
                if bit not in net_of:
                    net_of[bit] = fresh_net(f"{level}_net_{bit}")
                net = net_of[bit]
            connections.append([pin, net])
            pin_count[net] += 1
        escaped = "\\" + name if not re.fullmatch(r"[A-Za-z_]\w*", name) else name
        added.append({"type": master, "name": escaped, "pins": connections})
    flops_added = sum(is_register(cell["type"]) for cell in added)
    print(f"eco-apply: {len(added)} cells added, {flops_added} of them flip-flops")

    # Hand each replaced D pin to the patch
    for flop, bit in replaced:
        for pair in flop["pins"]:
            if pair[0] == "D":
                old_nets.append(pair[1])
                pin_count[pair[1]] -= 1
                pair[1] = net_of[bit]
                pin_count[pair[1]] += 1
        flop["edited"] = True

    # Sweep the cells left without loads
    driver = {}
    for instance in instances:
        for pin, net in instance["pins"]:
            if pin in OUTPUT_PINS:
                driver[net] = instance
    removed = set()
    queue = list(old_nets)
    while queue:
        net = queue.pop()
        if net in ports or net not in driver or pin_count[net] != 1:
            continue
        instance = driver[net]
        if instance["name"] in removed or is_register(instance["type"]):
            continue
        outputs = [n for p, n in instance["pins"] if p in OUTPUT_PINS]
        if any(pin_count[n] > 1 or n in ports for n in outputs):
            continue
        removed.add(instance["name"])
        for pin, other in instance["pins"]:
            pin_count[other] -= 1
            if pin not in OUTPUT_PINS:
                queue.append(other)
    dead_nets = {net for net, count in pin_count.items() if count == 0 and net not in ports}
    print(f"eco-apply: {len(replaced)} D pins replaced on "
          f"{len({flop['name'] for flop, _ in replaced})} flip-flops, {len(removed)} cells swept")

    # Write the netlist with the edits, new wires ahead of the first cell
    edits = []
    for instance in instances:
        start, end = instance["span"]
        if instance["name"] in removed:
            while True:
                line_start = text.rfind("\n", 0, start - 1) + 1
                if not ATTRIBUTE.match(text[line_start:start]):
                    break
                start = line_start
            edits.append([start, end, ""])
        elif instance.get("edited"):
            edits.append([start, end, instance_text(instance)])
    first = min(instance["span"][0] for instance in instances)
    while True:
        line_start = text.rfind("\n", 0, first - 1) + 1
        if not ATTRIBUTE.match(text[line_start:first]):
            break
        first = line_start
    edits.append([first, first, "".join(f"  wire {net_text(net)};\n" for net in new_nets)])
    closing = text.rindex("endmodule")
    edits.append([closing, closing, "".join(instance_text(cell) for cell in added)])
    pieces = []
    position = 0
    for start, end, replacement in sorted(edits, key=lambda edit: (edit[0], edit[1])):
        pieces.append(text[position:start])
        pieces.append(replacement)
        position = end
    pieces.append(text[position:])
    result = WIRE.sub(lambda match: "" if net_key(match.group(1)) in dead_nets else match.group(0), "".join(pieces))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(result)

    # Read the result back and count its cells
    final_count = len(instances) - len(removed) + len(added)
    _, written, _ = read_netlist(args.out)
    if len(written) != final_count:
        sys.exit(f"eco-apply: {args.out} reads back with {len(written)} cells, expected {final_count}")

    # Count what changed
    summary = {
        "start_cells": len(instances),
        "cells_added": len(added),
        "flops_added": flops_added,
        "flops_changed": len({flop["name"] for flop, _ in replaced}),
        "d_pins_replaced": len(replaced),
        "cells_swept": len(removed),
        "final_cells": final_count,
    }
    print(f"eco-apply: {summary['cells_added']} cells added ({flops_added} flip-flops), "
          f"{summary['flops_changed']} flip-flops changed, {len(removed)} cells swept, "
          f"{len(instances)} -> {final_count} cells")
    print(f"eco-apply: netlist written to {args.out}")
    if args.report:
        Path(args.report).write_text(json.dumps(summary, indent=1) + "\n")


def instance_text(instance):
    pins = ",\n".join(f"    .{pin}({net_text(net)})" for pin, net in instance["pins"])
    return f"  {instance['type']} {net_text(instance['name'])} (\n{pins}\n  );\n"


if __name__ == "__main__":
    main()
