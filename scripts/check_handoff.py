import argparse
import filecmp
import fnmatch
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import load  # noqa: E402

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
]
SHIPPED_CONSTRAINTS = ["func.sdc", "shift.sdc", "common.tcl"]
CORNERS = ["slow", "fast"]

# ports on core_clk have their arcs on ref_clk, since core_clk has no port
PORT_CLOCKS = [
    (["desc_*", "dma_*", "disp_*", "cmpl_*"], "ref_clk"),
    (["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"], "reg_clk"),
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


def check_lef(report, directory, block, ports):
    text = read(os.path.join(directory, "tsu.lef"))
    if not text:
        report.result("lef_ports", False, "tsu.lef missing or empty")
        report.result("lef_size", False, "tsu.lef missing or empty")
        return
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S)
    if not macro or macro.group(1) != "tsu":
        report.result("lef_ports", False, "tsu.lef has no MACRO tsu")
        report.result("lef_size", False, "tsu.lef has no MACRO tsu")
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


def parse_liberty(text):
    cell = re.search(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.M)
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
    }


def check_liberty(report, directory, ports):
    models = {}
    for corner in CORNERS:
        name = f"tsu_{corner}.lib"
        text = read(os.path.join(directory, name))
        if not text:
            report.result(f"liberty_ports/{corner}", False, f"{name} missing or empty")
            report.result(f"liberty_clocks/{corner}", False, f"{name} missing or empty")
            continue
        model = parse_liberty(text)
        models[corner] = model
        if model["cell"] != "tsu":
            report.result(f"liberty_ports/{corner}", False, f"{name} has no cell tsu")
        else:
            compare_names(report, f"liberty_ports/{corner}", set(model["pins"]), ports, f"pins of {name}")

        for patterns, clock in PORT_CLOCKS:
            names = sorted({base_name(port) for port in ports
                            if any(fnmatch.fnmatch(base_name(port), pattern) for pattern in patterns)})
            unrelated = []
            for port in names:
                arcs = [arc for pin, pin_arcs in model["pins"].items() if base_name(pin) == port for arc in pin_arcs]
                if not any(related == clock for related, kind in arcs):
                    unrelated.append(port)
            report.result(f"liberty_clocks/{corner}", not unrelated and bool(names),
                          f"{len(names) - len(unrelated)} of {len(names)} ports have arcs on {clock}"
                          + (f", none on {listed(unrelated)}" if unrelated else ""))
    return models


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


def check_spef(report, directory, signal_ports):
    text = read(os.path.join(directory, "tsu.spef"))
    if not text:
        report.result("spef", False, "tsu.spef missing or empty")
        return
    design = re.search(r'^\*DESIGN "([^"]+)"', text, re.M)
    nets = len(re.findall(r"^\*D_NET ", text, re.M))
    if not design or design.group(1) != "tsu" or nets == 0:
        report.result("spef", False,
                      f"design {design.group(1) if design else 'not named'}, {nets} nets with parasitics")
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--constraints", required=True)
    args = parser.parse_args()

    block = load(args.odb)
    ports = {bterm.getName() for bterm in block.getBTerms()}
    signal_ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
    report = Report()
    report.note("design", f"{args.odb}, {len(signal_ports)} signal and {len(ports) - len(signal_ports)} supply ports")
    parasitics = read(os.path.join(args.directory, "run", "parasitics.txt"))
    report.note("parasitics", parasitics.strip() if parasitics else "source not recorded")

    check_files(report, args.directory)
    check_gds(report, args.directory, args.gds)
    check_lef(report, args.directory, block, ports)
    models = check_liberty(report, args.directory, ports)
    check_corners(report, models)
    check_netlists(report, args.directory, ports, signal_ports)
    check_spef(report, args.directory, signal_ports)
    check_constraints(report, args.directory, args.constraints)

    print(f"{report.passed} passed, {report.failures} failed")
    sys.exit(1 if report.failures else 0)


main()
