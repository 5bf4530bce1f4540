#!/usr/bin/env python3
"""Check that the PLL's LEF, Liberty, synthesis stub and simulation model agree on pins, and that the
Liberty carries the datasheet figures."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL = "clock_pll"
WIDTH_UM = 30.0
HEIGHT_UM = 24.0
TRACK_OFFSET_UM = 0.012
TRACK_PITCH_UM = {"M4": 0.048, "M5": 0.048}
SUPPLY_LAYER = "M8"
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

# datasheet
CONFIG_PINS = ["EN", "FBDIV"]
CONFIG_SETUP_PS = 150.0
CONFIG_HOLD_PS = 50.0
OUTPUT_JITTER_PS = 12.0
POWER_MW = 3.0
TIME_PS = {"1ps": 1.0, "1ns": 1000.0, "10ps": 10.0, "100ps": 100.0}
POWER_MW_PER_UNIT = {"1pW": 1e-9, "10pW": 1e-8, "100pW": 1e-7, "1nW": 1e-6, "10nW": 1e-5,
                     "100nW": 1e-4, "1uW": 1e-3, "1mW": 1.0}


class ViewError(Exception):
    pass


def strip_comments(text, line_comment):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(line_comment + r".*", "", text)


def read_lef(path):
    statements = []
    for line in strip_comments(path.read_text(), "#").splitlines():
        words = line.replace(";", " ").split()
        if words:
            statements.append(words)

    macro = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    for statement in statements:
        keyword = statement[0]
        if keyword == "MACRO":
            macro = {"name": statement[1]}
        elif macro is None:
            if keyword not in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                raise ViewError(f"{path}: unexpected statement before MACRO: {' '.join(statement)}")
        elif keyword == "PIN":
            pin = {"direction": None, "use": "SIGNAL", "shapes": []}
            pins[statement[1]] = pin
        elif keyword == "OBS":
            in_obs = True
        elif keyword == "PORT":
            layer = None
        elif keyword == "LAYER":
            layer = statement[1]
        elif keyword == "RECT":
            box = tuple(float(value) for value in statement[1:5])
            if in_obs:
                obstructions.setdefault(layer, []).append(box)
            elif pin is not None and layer is not None:
                pin["shapes"].append((layer, box))
            else:
                raise ViewError(f"{path}: RECT outside a pin port or OBS")
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = statement[1]
        elif keyword == "USE" and pin is not None:
            pin["use"] = statement[1]
        elif keyword == "SIZE":
            macro["size"] = (float(statement[1]), float(statement[3]))
        elif keyword == "END":
            if len(statement) == 1:
                in_obs = False
                layer = None
            elif statement[1] in pins:
                pin = None
            elif statement[1] not in (CELL, "LIBRARY"):
                raise ViewError(f"{path}: unexpected END {statement[1]}")
        elif keyword in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SHAPE"):
            macro.setdefault(keyword.lower(), statement[1:])
        else:
            raise ViewError(f"{path}: statement not understood: {' '.join(statement)}")
    if macro is None or macro["name"] != CELL:
        raise ViewError(f"{path}: no MACRO {CELL}")
    return macro, pins, obstructions


def liberty_groups(text, start, end):
    """(kind, name, body_start, body_end) of the groups directly inside text[start:end]."""
    groups = []
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return groups
        depth = 1
        index = match.end()
        while depth:
            if index >= end:
                raise ViewError("unbalanced braces in Liberty")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        groups.append((match[1], match[2].strip().strip('"'), match.end(), index - 1))
        position = index


def attribute(text, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([\w.]+)\"?\s*;", text)
    return match[1] if match else None


def read_liberty(path):
    text = strip_comments(path.read_text(), r"(?<!:)//")
    libraries = liberty_groups(text, 0, len(text))
    if len(libraries) != 1 or libraries[0][0] != "library":
        raise ViewError(f"{path}: expected one library group")
    _, _, body_start, body_end = libraries[0]
    inner = liberty_groups(text, body_start, body_end)
    types = {}
    for kind, name, start, end in inner:
        if kind == "type":
            types[name] = int(attribute(text[start:end], "bit_width"))
    cells = [group for group in inner if group[0] == "cell" and group[1] == CELL]
    if len(cells) != 1:
        raise ViewError(f"{path}: no cell {CELL}")
    _, _, cell_start, cell_end = cells[0]
    signals = {}
    supplies = {}
    for kind, name, start, end in liberty_groups(text, cell_start, cell_end):
        body = text[start:end]
        if kind == "pg_pin":
            supplies[name] = attribute(body, "pg_type")
        elif kind == "pin":
            signals[name] = (attribute(body, "direction"), 1)
        elif kind == "bus":
            bus_type = attribute(body, "bus_type")
            if bus_type not in types:
                raise ViewError(f"{path}: bus {name} has unknown bus_type {bus_type}")
            signals[name] = (attribute(body, "direction"), types[bus_type])
    if not signals:
        raise ViewError(f"{path}: cell {CELL} has no pins")
    return signals, supplies


def values(text, group):
    """Numbers of every values() inside the named groups of text."""
    numbers = []
    for kind, _, start, end in liberty_groups(text, 0, len(text)):
        if kind == group:
            for row in re.findall(r"values\s*\(([^)]*)\)", text[start:end]):
                numbers += [float(value) for value in re.findall(r"[-+\d.eE]+", row)]
    return numbers


def read_figures(path):
    """Datasheet figures as the Liberty view gives them, in ps and mW."""
    text = strip_comments(path.read_text(), r"(?<!:)//")
    library = liberty_groups(text, 0, len(text))[0]
    header = text[library[2]:library[3]]
    time_scale = TIME_PS.get((attribute(header, "time_unit") or "").replace('"', ""))
    power_scale = POWER_MW_PER_UNIT.get((attribute(header, "leakage_power_unit") or "").replace('"', ""))
    if time_scale is None or power_scale is None:
        raise ViewError(f"{path}: time_unit or leakage_power_unit missing or not understood")

    cell = [group for group in liberty_groups(text, library[2], library[3]) if group[:2] == ("cell", CELL)][0]
    cell_body = text[cell[2]:cell[3]]
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([-\d.eE+]+)\s*;", cell_body, re.M)
    figures = {"power_mw": float(leakage[1]) * power_scale if leakage else None, "pins": {}}
    for kind, name, start, end in liberty_groups(text, cell[2], cell[3]):
        if kind not in ("pin", "bus"):
            continue
        body = text[start:end]
        own = body
        arcs = []
        for inner_kind, _, inner_start, inner_end in liberty_groups(text, start, end):
            own = own.replace(text[inner_start:inner_end], "")
            if inner_kind != "timing":
                continue
            timing = text[inner_start:inner_end]
            constraint = values(timing, "rise_constraint") + values(timing, "fall_constraint")
            arcs.append({
                "related": attribute(timing, "related_pin"),
                "type": attribute(timing, "timing_type") or "combinational",
                "constraint_ps": [value * time_scale for value in constraint],
            })
        jitter = attribute(own, "output_jitter")
        figures["pins"][name] = {
            "arcs": arcs,
            "asynchronous": attribute(own, "asynchronous") == "true",
            "jitter_ps": float(jitter) * time_scale if jitter else None,
        }
    return figures


def setup_uncertainty_ps(path):
    match = re.search(r"^\s*set_clock_uncertainty\s+-setup\s+([\d.]+)", path.read_text(), re.M)
    if not match:
        raise ViewError(f"{path}: no setup uncertainty")
    return float(match[1])


def figure_faults(figures, uncertainty_ps):
    faults = []
    pins = figures["pins"]
    for name in CONFIG_PINS:
        arcs = pins.get(name, {}).get("arcs", [])
        for kind, figure in (("setup_rising", CONFIG_SETUP_PS), ("hold_rising", CONFIG_HOLD_PS)):
            found = [value for arc in arcs if arc["type"] == kind and arc["related"] == "REFCLK"
                     for value in arc["constraint_ps"]]
            if not found or any(abs(value - figure) > 0.01 for value in found):
                faults.append(f"{name} {kind} to REFCLK is {found or 'missing'}, the datasheet gives {figure:g} ps")

    lock = pins.get("LOCK")
    if lock is None or not lock["asynchronous"]:
        faults.append("LOCK is not marked asynchronous")
    elif any(arc["type"] not in ("rising_edge", "falling_edge") for arc in lock["arcs"]):
        faults.append("LOCK carries a timing check")

    jitter = pins.get("CLKOUT", {}).get("jitter_ps")
    if jitter is None or abs(jitter - OUTPUT_JITTER_PS) > 0.01:
        faults.append(f"CLKOUT output jitter is {jitter}, the datasheet gives {OUTPUT_JITTER_PS:g} ps")
    elif jitter > uncertainty_ps:
        faults.append(f"output jitter {jitter:g} ps exceeds the {uncertainty_ps:g} ps of setup uncertainty")

    power = figures["power_mw"]
    if power is None or abs(power - POWER_MW) > 1e-6:
        faults.append(f"power is {power} mW, the datasheet gives {POWER_MW:g} mW")
    return faults


def figure_summary(figures):
    pins = figures["pins"]
    setup = sorted({value for name in CONFIG_PINS for arc in pins.get(name, {}).get("arcs", [])
                    if arc["type"] == "setup_rising" for value in arc["constraint_ps"]})
    hold = sorted({value for name in CONFIG_PINS for arc in pins.get(name, {}).get("arcs", [])
                   if arc["type"] == "hold_rising" for value in arc["constraint_ps"]})
    return (f"config setup {setup} ps and hold {hold} ps to REFCLK, "
            f"LOCK {'asynchronous' if pins.get('LOCK', {}).get('asynchronous') else 'synchronous'}, "
            f"output jitter {pins.get('CLKOUT', {}).get('jitter_ps')} ps, power {figures['power_mw']} mW")


def read_verilog_ports(path):
    text = strip_comments(path.read_text(), "//")
    match = re.search(r"\bmodule\s+" + CELL + r"\s*\((.*?)\)\s*;", text, re.S)
    if not match:
        raise ViewError(f"{path}: no module {CELL} with an ANSI port list")
    ports = {}
    for item in match[1].split(","):
        port = re.fullmatch(r"\s*(input|output|inout)\s+(?:logic\s+|wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*", item)
        if not port:
            raise ViewError(f"{path}: port not understood: {item.strip()}")
        width = abs(int(port[2]) - int(port[3])) + 1 if port[2] else 1
        ports[port[4]] = (port[1], width)
    return ports


def lef_signals(pins):
    signals = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match[1], int(match[2])) if match else (name, None)
        direction = (pin["direction"] or "").lower()
        entry = signals.setdefault(base, {"direction": direction, "bits": set()})
        if entry["direction"] != direction:
            raise ViewError(f"LEF: bits of {base} differ in direction")
        if bit is not None:
            entry["bits"].add(bit)
    result = {}
    for base, entry in signals.items():
        bits = entry["bits"]
        if bits and bits != set(range(len(bits))):
            raise ViewError(f"LEF: bus {base} has bits {sorted(bits)}, not 0 to {len(bits) - 1}")
        result[base] = (entry["direction"], len(bits) or 1)
    return result


def on_grid(value, step=0.001):
    return abs(value / step - round(value / step)) < 1e-6


def geometry_faults(macro, pins, obstructions):
    faults = []
    if macro.get("size") != (WIDTH_UM, HEIGHT_UM):
        faults.append(f"LEF size {macro.get('size')} is not {WIDTH_UM} x {HEIGHT_UM} um")
    if macro.get("class") != ["BLOCK"]:
        faults.append("LEF class is not BLOCK")
    for name, pin in pins.items():
        if not pin["shapes"]:
            faults.append(f"pin {name} has no shape")
        for layer, box in pin["shapes"]:
            x0, y0, x1, y1 = box
            if not all(on_grid(value) for value in box):
                faults.append(f"pin {name} is off the manufacturing grid")
            if pin["use"] in ("POWER", "GROUND"):
                if layer != SUPPLY_LAYER:
                    faults.append(f"supply pin {name} is on {layer}, not {SUPPLY_LAYER}")
                continue
            if layer not in TRACK_PITCH_UM:
                faults.append(f"pin {name} is on {layer}, not M4 or M5")
                continue
            centre = (y0 + y1) / 2 if layer == "M4" else (x0 + x1) / 2
            if not on_grid(centre - TRACK_OFFSET_UM, TRACK_PITCH_UM[layer]):
                faults.append(f"pin {name} is off the {layer} tracks")
            if name == "REFCLK":
                if layer != "M5" or y1 != HEIGHT_UM or x1 > WIDTH_UM / 4:
                    faults.append("REFCLK is not on the west end of the north edge")
            elif layer != "M4" or x1 != WIDTH_UM:
                faults.append(f"pin {name} is not on the east edge")
    for layer in OBSTRUCTED:
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in obstructions.get(layer, []))
        if area < 0.95 * WIDTH_UM * HEIGHT_UM:
            faults.append(f"OBS on {layer} covers {area:.1f} um2, less than the macro")
    return faults


def compare(label, views):
    faults = []
    reference_name, reference = views[0]
    for name, ports in views[1:]:
        for port in sorted(reference.keys() | ports.keys()):
            if reference.get(port) != ports.get(port):
                faults.append(f"{label} {port}: {reference_name} {reference.get(port)}, {name} {ports.get(port)}")
    return faults


def check(arguments):
    macro, pins, obstructions = read_lef(arguments.lef)
    liberty_signals, liberty_supplies = read_liberty(arguments.lib)
    views = [
        ("LEF", lef_signals(pins)),
        ("Liberty", liberty_signals),
        ("stub", read_verilog_ports(arguments.stub)),
        ("model", read_verilog_ports(arguments.model)),
    ]
    faults = compare("pin", views)
    lef_supplies = {name: pin["use"] for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    kinds = {"primary_power": "POWER", "primary_ground": "GROUND"}
    faults += compare("supply", [("LEF", lef_supplies), ("Liberty", {name: kinds.get(kind, kind) for name, kind in liberty_supplies.items()})])
    faults += geometry_faults(macro, pins, obstructions)
    figures = read_figures(arguments.lib)
    faults += figure_faults(figures, setup_uncertainty_ps(arguments.constraints))
    return faults, views[0][1], figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, default=ROOT / "views/clock_pll.lef")
    parser.add_argument("--lib", type=Path, default=ROOT / "views/clock_pll.lib")
    parser.add_argument("--stub", type=Path, default=ROOT / "rtl/clock_pll.sv")
    parser.add_argument("--model", type=Path, default=ROOT / "models/clock_pll.sv")
    parser.add_argument("--constraints", type=Path, default=ROOT / "constraints/common.tcl",
                        help="the file that sets the clock uncertainty")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the views are found faulty")
    arguments = parser.parse_args()

    try:
        faults, signals, figures = check(arguments)
    except (OSError, ValueError, IndexError, ViewError) as error:
        print(f"ERROR {error}")
        return 1
    for fault in faults:
        print(f"FAIL {fault}")
    if not faults:
        print(f"PASS {len(signals)} signal ports agree in LEF, Liberty, stub and model")
        print(f"PASS datasheet figures in the Liberty: {figure_summary(figures)}")
    if arguments.expect_fail:
        print("PASS the faulty views were rejected" if faults else "FAIL the faulty views were accepted")
        return 0 if faults else 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
