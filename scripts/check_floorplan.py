#!/usr/bin/env python3
"""Floorplan and scan check of a placed ITP database."""

import os
import pathlib
import re
import sys

try:
    import odb
except ImportError:
    # Rerun inside OpenROAD, whose Python has the database module. The
    # arguments pass in the environment, which cannot hold a null byte, so
    # they are joined with the unit separator.
    os.environ["ITP_CHECK_ARGS"] = "\x1f".join(sys.argv[1:])
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)])

ROOT = pathlib.Path(__file__).resolve().parent.parent
ASPECT = 1.6
UTILIZATION = (46.0, 52.0)
KEEPOUT_SIDE = 18.0
KEEPOUT_OFFSET = 60.0
HALO = 2.0
TOP_SIGNAL_LAYER = "M7"
CHAINS = 8
SIDES = {
    "north": ["lookup_*", "predict_*"],
    "south": ["history_*", "update_*", "clk", "rst_n"],
    "west": ["reg_*", "scan_*"],
}
MACROS = {"fakeram_256x64": 6, "fakeram_256x128": 4, "fakeregfile_128x64": 6}
FACING_EAST = {"MY", "R180"}
FACING_WEST = {"R0", "MX"}

failures = []


def check(condition, message):
    print(("  ok    " if condition else "  FAIL  ") + message)
    if not condition:
        failures.append(message)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def settings():
    values = {}
    for line in (ROOT / "flow/config.mk").read_text().splitlines():
        found = re.match(r"export (\w+)\s*\??=\s*(.*)", line)
        if found:
            values[found.group(1)] = found.group(2).strip()
    return values


def clock_port(iterm):
    net = iterm.getNet()
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None:
            return ""
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return ""
    return ""


def follow_buffers(net):
    """The loads of a net, past buffers."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith("BUF"):
            loads += follow_buffers(inst.findITerm("Y").getNet())
        else:
            loads.append(iterm)
    return loads


def reaches_port(net, name):
    if any(b.getName() == name for b in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith("BUF"):
            if reaches_port(inst.findITerm("Y").getNet(), name):
                return True
    return False


def signal_wire_shapes(block):
    """Yield the layer name and box (database units) of each signal wire segment and via."""
    decoder_type = odb.dbWireDecoder
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = decoder_type()
        decoder.begin(wire)
        layer = None
        point = None
        points = {}
        while True:
            opcode = decoder.next()
            if opcode == decoder_type.END_DECODE:
                break
            if opcode in (decoder_type.PATH, decoder_type.SHORT, decoder_type.VWIRE):
                layer = decoder.getLayer()
                point = None
            elif opcode == decoder_type.JUNCTION:
                layer = decoder.getLayer()
                point = points[decoder.getJunctionValue()]
            elif opcode in (decoder_type.POINT, decoder_type.POINT_EXT):
                xy = tuple((decoder.getPoint() if opcode == decoder_type.POINT else decoder.getPoint_ext())[:2])
                points[decoder.getJunctionId()] = xy
                if point is not None:
                    yield layer.getName(), [min(point[0], xy[0]), min(point[1], xy[1]),
                                            max(point[0], xy[0]), max(point[1], xy[1])]
                point = xy
            elif opcode in (decoder_type.VIA, decoder_type.TECH_VIA):
                via = decoder.getVia() if opcode == decoder_type.VIA else decoder.getTechVia()
                for name in (via.getBottomLayer().getName(), via.getTopLayer().getName()):
                    yield name, [point[0], point[1], point[0], point[1]]
                layer = decoder.getLayer()
            elif opcode == decoder_type.RECT:
                # The Python binding cannot return a patch's offsets, so only
                # the point that carries the patch is checked here; every
                # drawn shape, patches included, is checked on the GDS by
                # check_gds_keepout.py
                yield layer.getName(), [point[0], point[1], point[0], point[1]]


def main():
    args = os.environ.get("ITP_CHECK_ARGS", "").split("\x1f") if "ITP_CHECK_ARGS" in os.environ else sys.argv[1:]
    routed = bool(args) and args[0] == "--routed"
    if routed:
        args = args[1:]
    if len(args) != 1:
        sys.exit("usage: check_floorplan.py [--routed] DATABASE.odb")
    db = odb.dbDatabase.create()
    if odb.read_db(db, args[0]) is None:
        sys.exit(f"check_floorplan: can't read {args[0]}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    um = lambda value: value / dbu
    die = block.getDieArea()
    core = block.getCoreArea()
    die_box = [um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax())]
    width = die_box[2] - die_box[0]
    height = die_box[3] - die_box[1]
    insts = list(block.getInsts())
    print(f"check_floorplan: {args[0]}, {len(insts)} instances, die {width:.3f} x {height:.3f} um")

    print("settings")
    values = settings()
    check(values.get("ITP_UTILIZATION") == "0.48", f"ITP_UTILIZATION is {values.get('ITP_UTILIZATION')}, 0.48 wanted")
    check(values.get("ITP_ASPECT") == "1.6", f"ITP_ASPECT is {values.get('ITP_ASPECT')}, 1.6 wanted")
    check(values.get("ITP_KEEPOUT") == "18.0 60.0", f"ITP_KEEPOUT is {values.get('ITP_KEEPOUT')}, '18.0 60.0' wanted")
    check(values.get("ITP_MACRO_HALO") == "2.0", f"ITP_MACRO_HALO is {values.get('ITP_MACRO_HALO')}, 2.0 wanted")
    check(values.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
          f"MAX_ROUTING_LAYER is {values.get('MAX_ROUTING_LAYER')}, {TOP_SIGNAL_LAYER} wanted")

    print("outline and utilization")
    check(abs(width / height - ASPECT) < 0.001, f"die aspect {width / height:.4f}, {ASPECT} wanted")
    core_area = um(core.dx()) * um(core.dy())
    used = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in insts)
    utilization = 100.0 * used / core_area
    if routed:
        # Fillers, the clock tree and repair buffers fill the routed core, so
        # the utilization target is held on the placed design alone
        print(f"  core utilization {utilization:.1f}% with fillers, not judged on a routed design")
    else:
        check(UTILIZATION[0] <= utilization <= UTILIZATION[1],
              f"core utilization {utilization:.1f}%, {UTILIZATION[0]} to {UTILIZATION[1]}% wanted")

    print("keep-out")
    centre = (die_box[0] + KEEPOUT_OFFSET, (die_box[1] + die_box[3]) / 2.0)
    keepout = [centre[0] - KEEPOUT_SIDE / 2, centre[1] - KEEPOUT_SIDE / 2,
               centre[0] + KEEPOUT_SIDE / 2, centre[1] + KEEPOUT_SIDE / 2]
    box_of = lambda b: [um(b.xMin()), um(b.yMin()), um(b.xMax()), um(b.yMax())]
    same = lambda box: all(abs(a - b) < 0.002 for a, b in zip(box, keepout))
    blockages = [b for b in block.getBlockages() if same(box_of(b.getBBox())) and not b.isSoft()]
    check(len(blockages) == 1, f"a hard placement blockage at {keepout}")
    obstructed = {o.getBBox().getTechLayer().getName() for o in block.getObstructions() if same(box_of(o.getBBox()))}
    for layer in ["M1", "M2", "M3", "M4"]:
        check(layer in obstructed, f"routing obstruction on {layer}")
    inside = [i.getName() for i in insts if overlaps(box_of(i.getBBox()), keepout)]
    check(not inside, f"no instance in the keep-out ({len(inside)} found: {inside[:3]})")
    rows = [r.getName() for r in block.getRows() if overlaps(box_of(r.getBBox()), keepout)]
    check(not rows, f"no row in the keep-out ({rows[:3]})")
    shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if wire.isVia() or layer is None:
                    box = box_of(wire)
                    names = set()
                    if wire.isVia():
                        via = wire.getBlockVia() or wire.getTechVia()
                        names = {via.getBottomLayer().getName(), via.getTopLayer().getName()} if via else set()
                    if names & {"M1", "M2", "M3", "M4"} and overlaps(box, keepout):
                        shapes += 1
                elif layer.getName() in ("M1", "M2", "M3", "M4") and overlaps(box_of(wire), keepout):
                    shapes += 1
    check(shapes == 0, f"no supply shape on M1 to M4 in the keep-out ({shapes} found)")

    print("pins")
    misplaced = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if not pins:
            misplaced.append(f"{name} unplaced")
            continue
        box = box_of(pins[0].getBBox())
        layer = pins[0].getBoxes()[0].getTechLayer().getName()
        side = ("west" if box[0] <= die_box[0] + 0.01 else "east" if box[2] >= die_box[2] - 0.01
                else "south" if box[1] <= die_box[1] + 0.01 else "north" if box[3] >= die_box[3] - 0.01 else "inside")
        wanted = next(s for s, patterns in SIDES.items() for p in patterns if re.fullmatch(p.replace("*", ".*"), name))
        if side != wanted:
            misplaced.append(f"{name} on {side}, {wanted} wanted")
        if int(layer[1:]) > int(TOP_SIGNAL_LAYER[1:]):
            misplaced.append(f"{name} on {layer}")
        if name == "clk" and abs((box[0] + box[2]) / 2 - (die_box[0] + die_box[2]) / 2) > 2.0:
            misplaced.append("clk is not at the middle of the south edge")
    check(not misplaced, f"every pin on its side and layer ({misplaced[:4]})")

    print("macros")
    macros = [i for i in insts if i.getMaster().isBlock()]
    for master, count in MACROS.items():
        found = sum(1 for m in macros if m.getMaster().getName() == master)
        check(found == count, f"{count} {master}, {found} found")
    middle = (die_box[0] + die_box[2]) / 2
    core_box = box_of(core)
    for macro in macros:
        box = box_of(macro.getBBox())
        orient = macro.getOrient()
        facing = FACING_EAST if (box[0] + box[2]) / 2 < middle else FACING_WEST
        problems = []
        if orient not in facing:
            problems.append(f"orientation {orient}")
        if macro.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"status {macro.getPlacementStatus()}")
        if box[0] < core_box[0] - 1e-6 or box[1] < core_box[1] - 1e-6 or box[2] > core_box[2] + 1e-6 or box[3] > core_box[3] + 1e-6:
            problems.append("outside the core")
        if overlaps(box, keepout):
            problems.append("in the keep-out")
        for other in macros:
            grown = [v + d for v, d in zip(box_of(other.getBBox()), (-HALO, -HALO, HALO, HALO))]
            if other is not macro and overlaps(box, grown):
                problems.append(f"within a halo of {other.getName()}")
        check(not problems, f"{macro.getName()} {orient} at {box[0]:.3f} {box[1]:.3f} {problems}")
    overflow = [m for m in macros if "u_overflow_table" in m.getName()]
    spread = [abs((um(m.getBBox().xMin()) + um(m.getBBox().xMax())) / 2 - centre[0]) for m in overflow]
    check(len(overflow) == 2 and max(spread) < 0.5, "overflow column centred on the keep-out")
    sides = sorted(um(m.getBBox().yMin()) > centre[1] for m in overflow)
    check(sides == [False, True], "one overflow way north and one south of the keep-out")

    print("scan chains")
    flops = {i.getName(): i for i in insts if i.getMaster().getName().startswith("SDF")}
    seen = set()
    lengths = []
    for index in range(CHAINS):
        port = block.findBTerm(f"scan_in[{index}]")
        loads = follow_buffers(port.getNet()) if port and port.getNet() else []
        chain = []
        crossed = False
        while len(loads) == 1 and loads[0].getMTerm().getName() in ("SI", "D"):
            inst = loads[0].getInst()
            if inst.getName() in seen:
                break
            seen.add(inst.getName())
            if inst.getMaster().getName().startswith("DLL"):
                crossed = True
                output = inst.findITerm("Q").getNet()
            else:
                chain.append(inst)
                output = inst.findITerm("QN").getNet()
            loads = [i for i in follow_buffers(output) if i.getMTerm().getName() == "SI"
                     or (i.getMTerm().getName() == "D" and i.getInst().getMaster().getName().startswith("DLL"))]
        ends = chain and reaches_port(chain[-1].findITerm("QN").getNet(), f"scan_out[{index}]")
        domains = [clock_port(i.findITerm("CLK")) for i in chain]
        problems = []
        if not ends:
            problems.append("does not reach its scan_out")
        if chain and re.search(r"meta_q", chain[-1].getName()):
            problems.append("ends on a synchronizer's first stage")
        if "reg_clk" in domains:
            first = domains.index("reg_clk")
            if not crossed or set(domains[first:]) != {"reg_clk"} or set(domains[:first]) - {"clk"}:
                problems.append("reg_clk flops not at the end behind a lockup latch")
        lengths.append(len(chain))
        check(not problems, f"chain {index}: {len(chain)} flops {problems}")
    check(seen >= set(flops), f"every scan flop on a chain ({len(set(flops) - seen)} left out)")
    check(lengths and max(lengths) - min(lengths) <= 1, f"chain lengths within one ({min(lengths)} to {max(lengths)})")
    print("routing layers")
    high = 0
    in_keepout = 0
    shapes = 0
    for layer, box in signal_wire_shapes(block):
        shapes += 1
        if int(layer[1:]) > int(TOP_SIGNAL_LAYER[1:]):
            high += 1
        if layer in ("M1", "M2", "M3", "M4") and overlaps([um(v) for v in box], keepout):
            in_keepout += 1
            if in_keepout <= 5:
                print(f"  in the keep-out: {layer} " + " ".join(f"{um(v):.3f}" for v in box))
    print(f"  {shapes} signal wire segments and vias read")
    if routed:
        check(shapes > 0, "signal wires read from the routed design")
    check(high == 0, f"no signal wire above {TOP_SIGNAL_LAYER} ({high} found)")
    check(in_keepout == 0, f"no signal wire on M1 to M4 in the keep-out ({in_keepout} found)")
    supply_layers = {w.getTechLayer().getName() for n in block.getNets() if n.getSigType() in ("POWER", "GROUND")
                     for s in n.getSWires() for w in s.getWires() if not w.isVia()}
    check({"M1", "M2", "M5", "M6", "M7", "M8", "M9"} <= supply_layers, f"supply straps on {sorted(supply_layers)}")

    if failures:
        print(f"check_floorplan: FAIL, {len(failures)} problems")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
