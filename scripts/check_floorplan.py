import argparse
import fnmatch
import math
import re
import sys

import odb

EDGES = [
    ("east", ["disp_*", "cmpl_*"]),
    ("north", ["desc_*", "dma_*"]),
    ("south", ["reg_*", "scan_*", "test_mode", "core_rst_n", "ref_rst_n"]),
    ("west", ["ref_clk"]),
]
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
UTILIZATION_TOLERANCE = 0.02
REFCLK_DISTANCE_UM = 20.0
PORT_REGISTER_UM = 15.0
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, rule, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {rule}: {text}")
        if not passed:
            self.failures += 1

    def note(self, rule, text):
        print(f"note {rule}: {text}")


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise SystemExit(f"error: {path} holds no design")
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, rect):
    return microns(block, rect.dx()) * microns(block, rect.dy())


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def center(rect):
    return ((rect.xMin() + rect.xMax()) / 2, (rect.yMin() + rect.yMax()) / 2)


def pll_of(block):
    plls = [inst for inst in block.getInsts() if inst.getMaster().getName() == "clock_pll"]
    if len(plls) != 1:
        raise SystemExit(f"error: expected one clock_pll instance, found {len(plls)}")
    return plls[0]


def keepout_of(block, halo_um):
    box = pll_of(block).getBBox()
    halo = round(halo_um * block.getDbUnitsPerMicron())
    die = block.getDieArea()
    return odb.Rect(max(die.xMin(), box.xMin() - halo), max(die.yMin(), box.yMin() - halo),
                    min(die.xMax(), box.xMax() + halo), min(die.yMax(), box.yMax() + halo))


def check_utilization(report, block, settings):
    target = float(settings["UTILIZATION_TARGET"])
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    core = area(block, block.getCoreArea())
    utilization = used / core
    report.result("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                  f"{100 * utilization:.1f}% of {core:.0f} um2 core (target {100 * target:.0f}%"
                  f" +-{100 * UTILIZATION_TOLERANCE:.0f})")

    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    ratio_target = float(settings["OUTLINE_RATIO"])
    report.result("outline", abs(ratio / ratio_target - 1.0) <= 0.01,
                  f"{microns(block, die.dx()):.1f} x {microns(block, die.dy()):.1f} um, ratio {ratio:.3f}"
                  f" (target {ratio_target})")


def check_keepout(report, block, settings, legal):
    keepout = keepout_of(block, float(settings["PLL_HALO_UM"]))
    pll = pll_of(block)

    # Rows and a hard blockage hold cells out. Before legalization cells may
    # still sit inside, so then only the fixed ones are judged.
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), keepout)]
    core = block.getCoreArea()
    covered = odb.Rect(max(core.xMin(), keepout.xMin()), max(core.yMin(), keepout.yMin()),
                       min(core.xMax(), keepout.xMax()), min(core.yMax(), keepout.yMax()))
    blocked = any(not blockage.isSoft() and blockage.getBBox().xMin() <= covered.xMin()
                  and blockage.getBBox().yMin() <= covered.yMin() and blockage.getBBox().xMax() >= covered.xMax()
                  and blockage.getBBox().yMax() >= covered.yMax() for blockage in block.getBlockages())
    inside = [inst for inst in block.getInsts() if inst != pll and inst.isPlaced() and overlaps(inst.getBBox(), keepout)]
    judged = [inst.getName() for inst in inside if legal or inst.isFixed()]
    problems = [f"{len(judged)} instances inside, first {judged[0]}"] if judged else []
    if rows:
        problems.append(f"{len(rows)} rows reach in, first {rows[0]}")
    if not blocked:
        problems.append("no hard placement blockage covers it")
    report.result("pll_keepout_cells", not problems,
                  "no cell, row or opening in the PLL keep-out" if not problems else ", ".join(problems))
    if not legal and inside:
        report.note("pll_keepout_cells", f"{len(inside)} cells inside before legalization, first {inside[0].getName()}")

    pins = [iterm.getBBox() for iterm in pll.getITerms()
            if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
    step = round(0.25 * block.getDbUnitsPerMicron())
    margin = round(1.0 * block.getDbUnitsPerMicron())
    obstructions = {}
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        obstructions.setdefault(box.getTechLayer().getName(), []).append(box)
    open_points = {}
    total = 0
    for x in range(keepout.xMin() + step // 2, keepout.xMax(), step):
        for y in range(keepout.yMin() + step // 2, keepout.yMax(), step):
            total += 1
            for layer in KEEPOUT_LAYERS:
                if any(box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()
                       for box in obstructions.get(layer, [])):
                    continue
                # a corridor runs straight out from a PLL pin
                if any(pin.xMin() - margin <= x <= pin.xMax() + margin or
                       pin.yMin() - margin <= y <= pin.yMax() + margin for pin in pins):
                    continue
                open_points[layer] = open_points.get(layer, 0) + 1
    report.result("pll_keepout_routing", not open_points and total > 0,
                  f"routing blockage over {total} sample points on M1-M7"
                  + (f", open on {open_points}" if open_points else ""))

    shapes = []
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            report.result("pll_keepout_power", False, f"no {name} net")
            return
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    layer = via.getBottomLayer().getName()
                else:
                    layer = box.getTechLayer().getName()
                if layer in KEEPOUT_LAYERS and overlaps(box, keepout):
                    shapes.append(f"{name} {layer}")
    report.result("pll_keepout_power", not shapes,
                  f"{len(shapes)} core supply shapes on M1-M7 in the keep-out" + (f", first {shapes[0]}" if shapes else ""))


def check_keepout_wires(report, block, settings):
    keepout = keepout_of(block, float(settings["PLL_HALO_UM"]))
    pll = pll_of(block)
    own = {iterm.getNet().getName() for iterm in pll.getITerms() if iterm.getNet() is not None}
    intruders = []
    routed = 0
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        routed += 1
        if net.getName() in own:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        found = None
        while found is None and paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                layer = shape.getTechVia().getBottomLayer() if shape.isVia() else shape.getTechLayer()
                if layer is None or layer.getName() not in KEEPOUT_LAYERS:
                    continue
                box = odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                if overlaps(box, keepout):
                    found = f"{net.getName()} on {layer.getName()}"
                    break
        if found:
            intruders.append(found)
    report.result("pll_keepout_wires", routed > 0 and not intruders,
                  f"{routed} routed nets, {len(intruders)} other than the PLL's own on M1-M7 in the keep-out"
                  + (f", first {intruders[0]}" if intruders else ""))


def edge_of(block, bterm):
    die = block.getDieArea()
    box = bterm.getBBox()
    distances = {"west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
                 "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def signal_bterms(block):
    return [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def check_pins(report, block, settings):
    wrong = []
    unplaced = []
    for bterm in signal_bterms(block):
        name = bterm.getName()
        expected = None
        for edge, patterns in EDGES:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                expected = edge
                break
        if not bterm.getBPins() or bterm.getFirstPinPlacementStatus() == "NONE":
            unplaced.append(name)
        elif expected is None or edge_of(block, bterm) != expected:
            wrong.append(f"{name} on {edge_of(block, bterm)}")
    report.result("pin_sides", not wrong and not unplaced,
                  f"{len(signal_bterms(block))} ports, {len(wrong)} on a wrong edge, {len(unplaced)} unplaced"
                  + (f", first {(wrong + unplaced)[0]}" if wrong or unplaced else ""))

    refclk = pll_of(block).findITerm("REFCLK")
    port = block.findBTerm("ref_clk")
    if refclk is None or port is None:
        report.result("ref_clk_distance", False, "REFCLK pin or ref_clk port missing")
        return
    (px, py), (rx, ry) = center(port.getBBox()), center(refclk.getBBox())
    distance = microns(block, abs(px - rx) + abs(py - ry))
    report.result("ref_clk_distance", distance <= REFCLK_DISTANCE_UM,
                  f"{distance:.1f} um from ref_clk to REFCLK (at most {REFCLK_DISTANCE_UM:.0f})")


def check_macros(report, block):
    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in block.getInsts()
             if inst.getMaster().isBlock() and inst.getOrient() not in ("R0", "MY")]
    count = sum(1 for inst in block.getInsts() if inst.getMaster().isBlock())
    report.result("macro_orientation", not wrong and count > 0,
                  f"{count} macros, {len(wrong)} not R0 or MY" + (f", first {wrong[0]}" if wrong else ""))


def check_layers(report, block, settings):
    tech = block.getTech()
    low = tech.findLayer(settings.get("MIN_ROUTING_LAYER", ""))
    high = tech.findLayer(settings.get("MAX_ROUTING_LAYER", ""))
    if low is None or high is None:
        report.result("routing_layers", False, "MIN_ROUTING_LAYER or MAX_ROUTING_LAYER unset or unknown")
        return
    problems = []
    if low.getName() != "M2" or high.getName() != "M7":
        problems.append(f"flow routes signals on {low.getName()}-{high.getName()}")
    for bterm in signal_bterms(block):
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                if level < low.getRoutingLevel() or level > high.getRoutingLevel():
                    problems.append(f"{bterm.getName()} pin on {box.getTechLayer().getName()}")
    report.result("routing_layers", not problems,
                  f"signals on {low.getName()}-{high.getName()}" + (f", {problems[0]}" if problems else "")
                  + (f" and {len(problems) - 1} more" if len(problems) > 1 else ""))


def is_buffer(inst):
    master = inst.getMaster()
    inputs = [mterm for mterm in master.getMTerms()
              if mterm.getIoType() == "INPUT" and mterm.getSigType() not in ("POWER", "GROUND")]
    outputs = [mterm for mterm in master.getMTerms() if mterm.getIoType() == "OUTPUT"]
    return len(inputs) == 1 and len(outputs) == 1 and not SEQUENTIAL.match(master.getName()) and not master.isBlock()


def signal_iterms(inst, io_type):
    return [iterm for iterm in inst.getITerms()
            if iterm.getIoType() == io_type and iterm.getSigType() not in ("POWER", "GROUND")]


def port_registers(bterm):
    net = bterm.getNet()
    registers = []
    if net is None:
        return registers
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            wanted = "INPUT" if bterm.getIoType() == "INPUT" else "OUTPUT"
            if iterm.getIoType() != wanted:
                continue
            if SEQUENTIAL.match(inst.getMaster().getName()):
                registers.append(inst)
            elif is_buffer(inst):
                other = "OUTPUT" if wanted == "INPUT" else "INPUT"
                nets.extend(term.getNet() for term in signal_iterms(inst, other) if term.getNet() is not None)
    return registers


def check_port_registers(report, block):
    far = []
    unregistered = []
    checked = 0
    for bterm in signal_bterms(block):
        edge = next((edge for edge, patterns in EDGES
                     if any(fnmatch.fnmatchcase(bterm.getName(), pattern) for pattern in patterns)), None)
        if edge not in ("north", "east"):
            continue
        registers = port_registers(bterm)
        if not registers:
            unregistered.append(bterm.getName())
            continue
        px, py = center(bterm.getBBox())
        for inst in registers:
            if not inst.isPlaced():
                far.append(f"{bterm.getName()} to unplaced {inst.getName()}")
                continue
            rx, ry = center(inst.getBBox())
            distance = microns(block, math.hypot(px - rx, py - ry))
            checked += 1
            if distance > PORT_REGISTER_UM:
                far.append(f"{bterm.getName()} {distance:.1f} um from {inst.getName()}")
    report.result("port_registers", not far and checked > 0,
                  f"{checked} north and east port registers, {len(far)} beyond {PORT_REGISTER_UM:.0f} um"
                  + (f", first {far[0]}" if far else ""))
    if unregistered:
        report.note("port_registers", f"{len(unregistered)} ports reach logic before a register, "
                    f"first {unregistered[0]}")


def next_in_chain(net, chain):
    nets = [net]
    seen = set()
    port = None
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for bterm in net.getBTerms():
            if bterm.getName() == f"scan_out[{chain}]":
                port = bterm
        for iterm in net.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                return inst
            if is_buffer(inst):
                nets.extend(term.getNet() for term in signal_iterms(inst, "OUTPUT") if term.getNet() is not None)
    return port


def check_scan(report, block, settings):
    chains = int(settings["SCAN_CHAINS"])
    excluded = settings.get("SCAN_EXCLUDE", "").split()
    lengths = []
    problems = []
    members = set()
    for chain in range(chains):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            problems.append(f"scan_in[{chain}] missing")
            continue
        net = port.getNet()
        length = 0
        last = None
        while True:
            step = next_in_chain(net, chain)
            if step is None:
                problems.append(f"chain {chain} breaks after {length} flops")
                break
            if isinstance(step, odb.dbBTerm):
                break
            if step.getName() in members:
                problems.append(f"chain {chain} loops at {step.getName()}")
                break
            members.add(step.getName())
            length += 1
            last = step
            output = step.findITerm("QN")
            net = output.getNet() if output is not None else None
            if net is None:
                problems.append(f"chain {chain} stops at {step.getName()}")
                break
        if last is not None and any(fnmatch.fnmatchcase(last.getName(), pattern) for pattern in excluded):
            problems.append(f"chain {chain} ends on synchronizer {last.getName()}")
        lengths.append(length)
    scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    outside = [inst.getName() for inst in scan_flops if inst.getName() not in members]
    if outside:
        problems.append(f"{len(outside)} scan flops outside the chains, first {outside[0]}")
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    if not balanced:
        problems.append("chains are not balanced")
    report.result("scan_chains", not problems and len(lengths) == chains,
                  f"{len(lengths)} chains of {lengths}" + (f", {problems[0]}" if problems else ""))
    plain = [inst.getName() for inst in block.getInsts()
             if SEQUENTIAL.match(inst.getMaster().getName()) and not inst.getMaster().getName().startswith("SDF")]
    if plain:
        report.note("scan_chains", f"{len(plain)} registers without scan, first {plain[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="database after floorplan and power grid")
    parser.add_argument("--placed", required=True, help="database after placement with scan stitched")
    parser.add_argument("--settings", action="append", required=True, help="flow settings, later files win")
    parser.add_argument("--global-placement", action="store_true", help="the placed database is not legalized yet")
    parser.add_argument("--routed", action="store_true", help="the placed database is routed: judge its wires too")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    report = Report()
    floorplan = load(args.floorplan)
    check_utilization(report, floorplan, settings)
    placed = load(args.placed)
    check_keepout(report, placed, settings, not args.global_placement)
    if args.routed:
        check_keepout_wires(report, placed, settings)
    check_pins(report, placed, settings)
    check_macros(report, placed)
    check_layers(report, placed, settings)
    check_port_registers(report, placed)
    check_scan(report, placed, settings)

    if report.failures:
        print(f"floorplan check: FAIL ({report.failures})")
        sys.exit(1)
    print("floorplan check: PASS")


if __name__ == "__main__":
    main()
