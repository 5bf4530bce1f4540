#!/usr/bin/env python3
"""Check that the PLL's LEF, Liberty, synthesis stub and simulation model agree on pins."""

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
    return faults, views[0][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", type=Path, default=ROOT / "views/clock_pll.lef")
    parser.add_argument("--lib", type=Path, default=ROOT / "views/clock_pll.lib")
    parser.add_argument("--stub", type=Path, default=ROOT / "rtl/clock_pll.sv")
    parser.add_argument("--model", type=Path, default=ROOT / "models/clock_pll.sv")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the views are found faulty")
    arguments = parser.parse_args()

    try:
        faults, signals = check(arguments)
    except (OSError, ValueError, ViewError) as error:
        print(f"ERROR {error}")
        return 1
    for fault in faults:
        print(f"FAIL {fault}")
    if not faults:
        print(f"PASS {len(signals)} signal ports agree in LEF, Liberty, stub and model")
    if arguments.expect_fail:
        print("PASS the faulty views were rejected" if faults else "FAIL the faulty views were accepted")
        return 0 if faults else 1
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
