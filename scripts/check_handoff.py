import argparse
import filecmp
import fnmatch
import hashlib
import json
import os
import re
import struct
import sys
import tomllib
from pathlib import Path
from types import SimpleNamespace

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_pll_views  # noqa: E402
import pin_map  # noqa: E402
from check_floorplan import EDGES, load  # noqa: E402

VIEWS = [
    "tsu.gds",
    "tsu.lef",
    "tsu_slow.lib",
    "tsu_fast.lib",
    "tsu.v",
    "tsu_pg.v",
    "tsu.spef",
    "func.sdc",
    "shift.sdc",
    "common.tcl",
    "clock_pll.lef",
    "clock_pll.lib",
    "clock_pll.sv",
]
SHIPPED_CONSTRAINTS = ["func.sdc", "shift.sdc", "common.tcl"]
CORNERS = ["slow", "fast"]
MODE_CLOCKS = {"func": {"core_clk", "ref_clk", "reg_clk"}, "shift": {"scan_clk", "ref_clk"}}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND", "VDDA": "POWER", "VSSA": "GROUND"}
ANALOG_SUPPLIES = ["VDDA", "VSSA"]
POWER_TOLERANCE = 0.005

# Ports on core_clk have their arcs on ref_clk, since core_clk has no port. An
# input needs setup and hold, an output a clock-to-output arc, and a reset
# input a setup (recovery) arc alone, since its hold is a false path.
PORT_ARCS = [
    (["desc_valid", "desc_carrier", "desc_data", "dma_ready", "disp_ready", "cmpl_valid", "cmpl_data"],
     "ref_clk", {"setup_rising", "hold_rising"}),
    (["desc_ready", "dma_valid", "dma_cmd", "disp_valid", "disp_data", "disp_rst_n"], "ref_clk", {"rising_edge"}),
    (["reg_req", "reg_write", "reg_addr", "reg_wdata"], "reg_clk", {"setup_rising", "hold_rising"}),
    (["reg_ack", "reg_rdata"], "reg_clk", {"rising_edge"}),
    (["core_rst_n", "ref_rst_n"], "ref_clk", {"setup_rising"}),
    (["reg_rst_n"], "reg_clk", {"setup_rising"}),
]


class Report:
    def __init__(self):
        self.passed = 0
        self.failures = 0

    def result(self, rule, passed, text):
        print(f"{'PASS' if passed else 'FAIL'} {rule}: {text}")
        if passed:
            self.passed += 1
        else:
            self.failures += 1

    def note(self, rule, text):
        print(f"note {rule}: {text}")


def read(path):
    if not os.path.isfile(path):
        return None
    with open(path, errors="replace") as handle:
        return handle.read()


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def listed(names, limit=5):
    names = sorted(names)
    text = ", ".join(names[:limit])
    return text + (f" and {len(names) - limit} more" if len(names) > limit else "")


def compare_names(report, rule, found, expected, what):
    missing = expected - found
    extra = found - expected
    if missing or extra:
        problems = []
        if missing:
            problems.append(f"{len(missing)} missing ({listed(missing)})")
        if extra:
            problems.append(f"{len(extra)} not ports of the block ({listed(extra)})")
        report.result(rule, False, f"{what}: " + ", ".join(problems))
    else:
        report.result(rule, True, f"{what}: all {len(expected)} ports")


def check_files(report, directory):
    for name in VIEWS:
        path = os.path.join(directory, name)
        if not os.path.isfile(path):
            report.result("files", False, f"{name} was not written")
        elif os.path.getsize(path) == 0:
            report.result("files", False, f"{name} is empty")
        else:
            report.result("files", True, f"{name}, {os.path.getsize(path)} bytes")


def check_gds(report, directory, source):
    path = os.path.join(directory, "tsu.gds")
    if not os.path.isfile(source):
        report.result("gds", False, f"no layout at {source} to compare with")
    elif not os.path.isfile(path):
        report.result("gds", False, "tsu.gds missing")
    elif not filecmp.cmp(source, path, shallow=False):
        report.result("gds", False, f"tsu.gds differs from {source}")
    else:
        report.result("gds", True, f"tsu.gds is a copy of {source}")


GDS_STRNAME, GDS_ENDSTR, GDS_SNAME = 0x06, 0x07, 0x12
GDS_SHAPES = {0x08, 0x09, 0x0C, 0x2D, 0x2E}


def gds_structures(path):
    """{structure: {"references": {name: count}, "shapes": n}} from the GDS records."""
    with open(path, "rb") as handle:
        data = handle.read()
    structures = {}
    current = None
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4:
            raise ValueError(f"{path}: broken record at byte {position}")
        if kind in (GDS_STRNAME, GDS_SNAME):
            name = data[position + 4:position + length].rstrip(b"\0").decode()
            if kind == GDS_STRNAME:
                current = structures.setdefault(name, {"references": {}, "shapes": 0})
            elif current is not None:
                current["references"][name] = current["references"].get(name, 0) + 1
        elif kind in GDS_SHAPES and current is not None:
            current["shapes"] += 1
        elif kind == GDS_ENDSTR:
            current = None
        position += length
    return structures


def check_gds_macros(report, directory, block):
    path = os.path.join(directory, "tsu.gds")
    if not os.path.isfile(path):
        report.result("gds_macros", False, "tsu.gds missing")
        return
    try:
        structures = gds_structures(path)
    except (OSError, ValueError, struct.error, UnicodeDecodeError) as error:
        report.result("gds_macros", False, str(error))
        return
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros[master.getName()] = macros.get(master.getName(), 0) + 1
    top = structures.get("tsu")
    if top is None:
        report.result("gds_macros", False, "no structure tsu in tsu.gds")
        return

    # Each macro is a reference by its LEF name, left for the merge: a
    # structure with shapes of that name would stand in for the real layout.
    problems = []
    for name, count in sorted(macros.items()):
        found = top["references"].get(name, 0)
        if found != count:
            problems.append(f"{name} referenced {found} times, placed {count} times")
        if structures.get(name, {}).get("shapes"):
            problems.append(f"{name} has {structures[name]['shapes']} shapes of its own")
    referenced = {name for structure in structures.values() for name in structure["references"]}
    undefined = referenced - set(structures) - set(macros)
    if undefined:
        problems.append(f"{len(undefined)} references to no structure and no macro ({listed(undefined)})")
    report.result("gds_macros", not problems,
                  "; ".join(problems) if problems else
                  ", ".join(f"{name} x{count}" for name, count in sorted(macros.items()))
                  + " referenced by their LEF names, with no layout of their own")


def lef_macro_pins(text):
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        use = re.search(r"USE (\w+)", body)
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT[^;]*;\n)+)", body):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                shapes.append((layer, tuple(float(value) for value in rect)))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = {}
    section = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if section:
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT[^;]*;\n)+)", section.group(1)):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rects):
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in rect))
    return pins, obstructions


def inside(point, box, margin=1e-6):
    x, y = point
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def boxes_overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def microns_box(block, rect):
    units = block.getDbUnitsPerMicron()
    return tuple(round(value / units, 3) for value in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))


def check_lef_layout(report, text, block, config):
    pins, obstructions = lef_macro_pins(text)
    die = microns_box(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]

    # signal pins: the database's shape and layer, on the edge of their interface
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = next((edge for edge, patterns in EDGES
                         if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        shapes = [(box.getTechLayer().getName(), microns_box(block, box))
                  for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        lef = pins.get(name, {}).get("shapes", [])
        if not lef:
            wrong.append(f"{name} has no shape")
            continue
        layer, (x0, y0, x1, y1) = lef[0]
        distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        edge = min(distances, key=distances.get)
        if sorted(lef) != sorted(shapes):
            wrong.append(f"{name} at {layer} {lef[0][1]}, the database has {shapes}")
        elif expected is None or edge != expected:
            wrong.append(f"{name} on the {edge} edge, its interface is on the {expected}")
    signals = sum(1 for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND"))
    report.result("lef_pins", not wrong,
                  f"{signals - len(wrong)} of {signals} signal pins as placed, on their interface's edge"
                  + (f"; {len(wrong)} not, first {wrong[0]}" if wrong else ""))

    # obstructions over the whole outline on every routing layer up to the top supply layer
    tech = block.getTech()
    used = [tech.findLayer(layer) for pin in pins.values() for layer, _ in pin["shapes"]]
    top = max((layer.getRoutingLevel() for layer in used if layer is not None), default=0)
    routing = [layer.getName() for layer in tech.getLayers()
               if layer.getType() == "ROUTING" and 0 < layer.getRoutingLevel() <= top]
    open_layers = [layer for layer in routing
                   if not any(box[0] <= 0 and box[1] <= 0 and box[2] >= width - 1e-3 and box[3] >= height - 1e-3
                              for box in obstructions.get(layer, []))]
    report.result("lef_obs", not open_layers,
                  f"OBS covers the outline on {len(routing) - len(open_layers)} of {len(routing)} routing layers"
                  + (f", not on {', '.join(open_layers)}" if open_layers else ""))

    # supplies on the bumps of the sign-off configuration, the pll's own over the pll
    sources = config.get("power", {}).get("sources", {})
    pll = next((inst for inst in block.getInsts() if inst.getMaster().getName() == "clock_pll"), None)
    pll_box = microns_box(block, pll.getBBox()) if pll else None
    problems = []
    counts = []
    for net, use in SUPPLIES.items():
        pin = pins.get(net)
        if pin is None or pin["use"] != use or not pin["shapes"]:
            problems.append(f"{net} is no {use} pin with shapes")
            continue
        bumps = sources.get(net, [])
        if not bumps:
            problems.append(f"{net} has no bump in the sign-off configuration")
        for layer, x, y in bumps:
            if not any(shape_layer == layer and inside((x, y), box) for shape_layer, box in pin["shapes"]):
                problems.append(f"{net} bump at ({x}, {y}) on {layer} meets no {net} shape")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        counts.append(f"{net} {len(bumps)} bumps on {'/'.join(layers)}")
        for layer, box in pin["shapes"]:
            if pll_box is None:
                continue
            over_pll = boxes_overlap(box, pll_box)
            if net in ANALOG_SUPPLIES and not all(inside(corner, pll_box) for corner in (box[:2], box[2:])):
                problems.append(f"{net} shape {box} leaves the pll at {pll_box}")
            elif net not in ANALOG_SUPPLIES and over_pll:
                problems.append(f"{net} shape {box} lies over the pll")
    names = list(SUPPLIES)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            for layer, box in pins.get(first, {}).get("shapes", []):
                if any(layer == other_layer and boxes_overlap(box, other)
                       for other_layer, other in pins.get(second, {}).get("shapes", [])):
                    problems.append(f"{first} and {second} overlap on {layer}")
                    break
    if pll_box is None:
        problems.append("no clock_pll in the database")
    report.result("lef_supplies", not problems,
                  "; ".join(problems[:4]) + (f" and {len(problems) - 4} more" if len(problems) > 4 else "")
                  if problems else ", ".join(counts) + ", the pll's supplies over the pll alone")


def check_lef(report, directory, block, ports, config):
    text = read(os.path.join(directory, "tsu.lef"))
    rules = ["lef_ports", "lef_size", "lef_pins", "lef_obs", "lef_supplies"]
    if not text:
        for rule in rules:
            report.result(rule, False, "tsu.lef missing or empty")
        return
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro or macro.group(1) != "tsu":
        for rule in rules:
            report.result(rule, False, "tsu.lef has no MACRO tsu")
        return
    pins = set(re.findall(r"^\s*PIN (\S+)", macro.group(2), re.M))
    compare_names(report, "lef_ports", pins, ports, "PIN of MACRO tsu")

    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(2), re.M)
    die = block.getDieArea()
    units = block.getDbUnitsPerMicron()
    width, height = die.dx() / units, die.dy() / units
    if not size:
        report.result("lef_size", False, "MACRO tsu has no SIZE")
    else:
        lef_width, lef_height = float(size.group(1)), float(size.group(2))
        matches = abs(lef_width - width) < 0.001 and abs(lef_height - height) < 0.001
        report.result("lef_size", matches,
                      f"SIZE {lef_width} x {lef_height} um, die {width:.3f} x {height:.3f} um")
    check_lef_layout(report, text, block, config)


def parse_liberty(text):
    cell = re.search(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
    unit = re.search(r'^\s*leakage_power_unit\s*:\s*"?(\w+)"?\s*;', text, re.M)
    scale = check_pll_views.POWER_MW_PER_UNIT.get(unit.group(1)) if unit else None
    total = re.search(r"^\s*cell_leakage_power\s*:\s*([-\d.eE+]+)\s*;", text, re.M)
    shares = re.findall(r'leakage_power\s*\(\s*\)\s*\{\s*related_pg_pin\s*:\s*"?(\w+)"?\s*;\s*value\s*:\s*([-\d.eE+]+)', text)
    supplies = {name: kind for name, kind in re.findall(r'pg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*pg_type\s*:\s*(\w+)', text)}
    pins = {}
    arcs = {}
    pin = None
    related = None
    kind = None
    for line in text.splitlines():
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            pins[pin] = []
            continue
        if re.match(r"\s*pg_pin\s*\(", line):
            pin = None
            continue
        match = re.search(r'related_pin\s*:\s*"([^"]+)"', line)
        if match:
            related = match.group(1)
            continue
        match = re.search(r"timing_type\s*:\s*(\w+)", line)
        if match:
            kind = match.group(1)
            continue
        match = re.search(r'values\s*\(\s*"\s*([-\d.eE+]+)', line)
        if match and kind and pin is not None:
            pins[pin].append((related, kind))
            key = (pin, related, kind, sum(1 for arc in pins[pin] if arc == (related, kind)))
            arcs[key] = float(match.group(1))
            related = None
            kind = None
    return {
        "cell": cell.group(1) if cell else None,
        "voltage": float(voltage.group(1)) if voltage else None,
        "pins": pins,
        "arcs": arcs,
        "supplies": supplies,
        "power_mw": float(total.group(1)) * scale if total and scale else None,
        "shares_mw": {name: float(value) * scale for name, value in shares} if scale else {},
    }


def allowed_without_arcs(config):
    return {name for allow in config.get("allow", []) if allow.get("what") in ("constant_output", "unread_input")
            for name in allow.get("names", [])}


def check_liberty(report, directory, ports, config):
    exempt = allowed_without_arcs(config)
    models = {}
    for corner in CORNERS:
        name = f"tsu_{corner}.lib"
        text = read(os.path.join(directory, name))
        if not text:
            report.result(f"liberty_ports/{corner}", False, f"{name} missing or empty")
            report.result(f"liberty_arcs/{corner}", False, f"{name} missing or empty")
            continue
        model = parse_liberty(text)
        models[corner] = model
        if model["cell"] != "tsu":
            report.result(f"liberty_ports/{corner}", False, f"{name} has no cell tsu")
        else:
            found = set(model["pins"]) | set(model["supplies"])
            compare_names(report, f"liberty_ports/{corner}", found, ports, f"pins and pg_pins of {name}")

        missing = []
        judged = 0
        for port in sorted(ports):
            rule = next(((clock, kinds) for patterns, clock, kinds in PORT_ARCS if base_name(port) in patterns), None)
            if rule is None or port in exempt:
                continue
            judged += 1
            clock, kinds = rule
            have = {kind for related, kind in model["pins"].get(port, []) if related == clock}
            if not kinds <= have:
                missing.append(f"{port} ({', '.join(sorted(kinds - have))} on {clock})")
        report.result(f"liberty_arcs/{corner}", judged > 0 and not missing,
                      f"{judged - len(missing)} of {judged} port bits have their setup and hold or output arcs "
                      f"on the clock that the top sees, {len(exempt)} reserved bits exempt"
                      + (f"; missing {listed(missing, 3)}" if missing else ""))
    return models


def check_power(report, models, power_report, odb_path):
    try:
        with open(power_report) as handle:
            signoff = json.load(handle)
        power_mw = float(signoff["figures"]["power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        for corner in CORNERS:
            report.result(f"liberty_power/{corner}", False, f"no power figure in {power_report}: {error}")
        return
    digest = hashlib.sha256()
    with open(odb_path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 24), b""):
            digest.update(chunk)
    same_layout = digest.hexdigest() in (signoff.get("inputs") or {}).values()
    for corner in CORNERS:
        model = models.get(corner)
        if model is None:
            report.result(f"liberty_power/{corner}", False, f"tsu_{corner}.lib missing")
            continue
        total = model["power_mw"]
        shares = model["shares_mw"]
        problems = []
        if total is None:
            problems.append("no cell_leakage_power")
        elif abs(total - power_mw) > POWER_TOLERANCE * power_mw:
            problems.append(f"{total:.3f} mW against {power_mw:.3f} mW of the sign-off run")
        if total is not None and abs(sum(shares.values()) - total) > POWER_TOLERANCE * total:
            problems.append(f"the supplies' shares {shares} do not add up to {total:.3f} mW")
        if not same_layout:
            problems.append(f"{power_report} was measured on another database than {odb_path}")
        report.result(f"liberty_power/{corner}", not problems,
                      "; ".join(problems) if problems else
                      f"{total:.3f} mW at the bench's workload ("
                      + ", ".join(f"{name} {share:.3f} mW" for name, share in sorted(shares.items()))
                      + f"), as the sign-off run measured on this database")


def check_corners(report, models):
    if set(models) != set(CORNERS):
        report.result("corners", False, "a timing model is missing")
        return
    slow, fast = models["slow"], models["fast"]
    if slow["voltage"] is None or fast["voltage"] is None or slow["voltage"] >= fast["voltage"]:
        report.result("corners", False, f"nominal voltage {slow['voltage']} V slow against {fast['voltage']} V fast")
    else:
        report.result("corners", True, f"nominal voltage {slow['voltage']} V slow, {fast['voltage']} V fast")

    # With both corners loaded in one session, the fast model took the slow
    # clock-to-output, so every fast one must be the shorter.
    pairs = [(key, slow["arcs"][key], fast["arcs"][key]) for key in slow["arcs"]
             if key[2] in ("rising_edge", "falling_edge") and key in fast["arcs"]]
    slower = [key[0] for key, slow_delay, fast_delay in pairs if fast_delay >= slow_delay]
    if not pairs:
        report.result("corners", False, "no clock-to-output arc in both models")
    elif slower:
        report.result("corners", False,
                      f"{len(slower)} of {len(pairs)} clock-to-output arcs are no faster in the fast model ({listed(slower)})")
    else:
        ratios = [fast_delay / slow_delay for key, slow_delay, fast_delay in pairs if slow_delay > 0]
        report.result("corners", True,
                      f"all {len(pairs)} clock-to-output arcs faster in the fast model, "
                      f"at {min(ratios):.2f} to {max(ratios):.2f} of the slow delay")


def check_netlists(report, directory, ports, signal_ports):
    for name, expected in (("tsu.v", signal_ports), ("tsu_pg.v", ports)):
        text = read(os.path.join(directory, name))
        header = re.search(r"^module tsu\s*\((.*?)\);", text or "", re.M | re.S)
        if not header:
            report.result("netlist_ports", False, f"{name} has no module tsu")
            continue
        found = {port.strip() for port in header.group(1).split(",")}
        compare_names(report, "netlist_ports", found, {base_name(port) for port in expected}, f"ports of {name}")


def check_spef(report, directory, block, signal_ports):
    text = read(os.path.join(directory, "tsu.spef"))
    if not text:
        report.result("spef", False, "tsu.spef missing or empty")
        report.result("spef_nets", False, "tsu.spef missing or empty")
        return
    design = re.search(r'^\*DESIGN "([^"]+)"', text, re.M)
    nets = len(re.findall(r"^\*D_NET ", text, re.M))
    if not design or design.group(1) != "tsu" or nets == 0:
        report.result("spef", False,
                      f"design {design.group(1) if design else 'not named'}, {nets} nets with parasitics")
        report.result("spef_nets", False, "no nets of design tsu")
        return
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS")[0], re.M))
    section = re.search(r"^\*PORTS\s*$(.*?)^\*[A-Z]", text, re.M | re.S)
    found = set()
    if section:
        for line in section.group(1).splitlines():
            fields = line.split()
            if fields:
                found.add(names.get(fields[0], fields[0]).replace("\\", ""))
    compare_names(report, "spef", found, signal_ports, f"*PORTS of tsu.spef, {nets} nets with parasitics")

    # every routed signal net of the database carries parasitics
    mapped = dict(re.findall(r"^\*(\d+) (\S+)$", text.split("*PORTS")[0], re.M))
    spef_nets = {mapped.get(name[1:], name).replace("\\", "") if name.startswith("*") else name.replace("\\", "")
                 for name in re.findall(r"^\*D_NET (\S+)", text, re.M)}
    routed = {net.getName().replace("\\", "") for net in block.getNets()
              if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None}
    unextracted = routed - spef_nets
    report.result("spef_nets", bool(routed) and not unextracted,
                  f"{len(routed) - len(unextracted)} of {len(routed)} routed signal nets have parasitics"
                  + (f", not {listed(unextracted)}" if unextracted else ""))


def check_constraints(report, directory, shipped):
    for name in SHIPPED_CONSTRAINTS:
        path = os.path.join(directory, name)
        same = os.path.isfile(path) and filecmp.cmp(path, os.path.join(shipped, name), shallow=False)
        report.result("sdc", same, f"{name} {'as shipped' if same else 'differs from ' + os.path.join(shipped, name)}")

    model_sdc = [os.path.join(directory, "run", name) for name in ("func.sdc", "common.tcl")]
    texts = [read(path) for path in model_sdc]
    if None in texts:
        report.result("model_sdc", False, "the constraints of the timing models are missing from run/")
        return
    driving = [line.strip() for text in texts for line in text.splitlines()
               if "set_driving_cell" in line and not line.strip().startswith("#")]
    report.result("model_sdc", not driving,
                  "no set_driving_cell in the models' constraints" if not driving else f"driving cell kept: {driving[0]}")
    on_reference = re.search(r"^create_clock -name core_clk .*\[get_ports ref_clk\]", texts[0], re.M)
    report.result("model_sdc", bool(on_reference),
                  "core_clk created on ref_clk as well" if on_reference else "core_clk not created on ref_clk")


def check_sdc_read(report, directory):
    for mode, clocks in MODE_CLOCKS.items():
        text = read(os.path.join(directory, "run", f"read_{mode}.txt"))
        if text is None:
            report.result(f"sdc_read/{mode}", False, f"run/read_{mode}.txt missing: {mode}.sdc was not read on tsu.v")
            continue
        found = re.search(r"^clocks (.*)$", text, re.M)
        found = set(found.group(1).split()) if found else set()
        problems = re.findall(r"^problem (.*)$", text, re.M)
        models = re.findall(r"^model (tsu_\w+) (\d+) pins$", text, re.M)
        model_names = {name for name, count in models if int(count) > 0}
        if clocks - found:
            problems.append(f"clocks {sorted(clocks - found)} not created")
        if model_names != {f"tsu_{corner}" for corner in CORNERS}:
            problems.append(f"timing models read: {sorted(model_names) or 'none'}")
        report.result(f"sdc_read/{mode}", not problems,
                      f"{problems[0]}" + (f" and {len(problems) - 1} more" if len(problems) > 1 else "") if problems
                      else f"{mode}.sdc read on tsu.v with no warning, clocks {' '.join(sorted(found))}; "
                           f"both timing models read")


def check_pll(report, directory, views, model, stub):
    problems = []
    for name, source in (("clock_pll.lef", views / "clock_pll.lef"), ("clock_pll.lib", views / "clock_pll.lib"),
                         ("clock_pll.sv", model)):
        path = os.path.join(directory, name)
        if not os.path.isfile(path) or not filecmp.cmp(path, source, shallow=False):
            problems.append(f"{name} is not {source} as delivered")
    arguments = SimpleNamespace(lef=Path(directory, "clock_pll.lef"), lib=Path(directory, "clock_pll.lib"),
                                stub=stub, model=Path(directory, "clock_pll.sv"),
                                constraints=Path(directory, "common.tcl"))
    try:
        faults, signals, figures = check_pll_views.check(arguments)
        figure_faults = check_pll_views.figure_faults(figures, check_pll_views.setup_uncertainty_ps(arguments.constraints))
    except (OSError, ValueError, IndexError, check_pll_views.ViewError) as error:
        report.result("pll_views", False, f"{'; '.join(problems + [str(error)])}")
        report.result("pll_figures", False, str(error))
        return
    problems += [fault for fault in faults if fault not in figure_faults]
    report.result("pll_views", not problems,
                  "; ".join(problems[:3]) if problems else
                  f"LEF, Liberty and model as delivered; {len(signals)} signal ports agree with the stub")
    report.result("pll_figures", not figure_faults,
                  "; ".join(figure_faults) if figure_faults else check_pll_views.figure_summary(figures))


def check_pin_map(report, directory, document):
    lef = os.path.join(directory, "tsu.lef")
    try:
        current = pin_map.generated(lef)
        match = pin_map.section(document.read_text())
    except (OSError, ValueError) as error:
        report.result("pin_map", False, str(error))
        return
    if not match:
        report.result("pin_map", False, f"{document} has no pin map between its markers")
    else:
        same = match.group(1) == current
        report.result("pin_map", same, f"the pin map of {document} {'matches' if same else 'differs from'} tsu.lef"
                      + ("" if same else f": run scripts/pin_map.py {lef} --update {document}"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--signoff-config", type=Path, required=True)
    parser.add_argument("--power-report", required=True)
    parser.add_argument("--pll-views", type=Path, required=True)
    parser.add_argument("--pll-model", type=Path, required=True)
    parser.add_argument("--pll-stub", type=Path, required=True)
    parser.add_argument("--pin-map", type=Path, required=True, help="document that holds the pin map")
    args = parser.parse_args()

    with open(args.signoff_config, "rb") as handle:
        config = tomllib.load(handle)
    block = load(args.odb)
    ports = {bterm.getName() for bterm in block.getBTerms()}
    signal_ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    report = Report()
    report.note("design", f"{args.odb}, {len(signal_ports)} signal and {len(ports) - len(signal_ports)} supply ports")
    parasitics = read(os.path.join(args.directory, "run", "parasitics.txt"))
    report.note("parasitics", parasitics.strip() if parasitics else "source not recorded")

    check_files(report, args.directory)
    check_gds(report, args.directory, args.gds)
    check_gds_macros(report, args.directory, block)
    check_lef(report, args.directory, block, ports, config)
    models = check_liberty(report, args.directory, ports, config)
    check_power(report, models, args.power_report, args.odb)
    check_corners(report, models)
    check_netlists(report, args.directory, ports, signal_ports)
    check_spef(report, args.directory, block, signal_ports)
    check_constraints(report, args.directory, args.constraints)
    check_sdc_read(report, args.directory)
    check_pll(report, args.directory, args.pll_views, args.pll_model, args.pll_stub)
    check_pin_map(report, args.directory, args.pin_map)

    print(f"{report.passed} passed, {report.failures} failed")
    sys.exit(1 if report.failures else 0)


main()
