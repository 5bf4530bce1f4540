"""Draws the static drop of supply nets from sign-off's voltage files as a small PNG, one panel a net."""
import argparse
import csv
import tomllib

import klayout.lay as lay

# blue, cyan, green, yellow, red
RAMP = [(0.0, (40, 40, 160)), (0.25, (0, 170, 220)), (0.5, (60, 190, 60)), (0.75, (240, 210, 0)), (1.0, (220, 30, 30))]
BACKGROUND = 0xff202020
SOURCE = 0xffffffff

parser = argparse.ArgumentParser()
parser.add_argument("--ir", required=True, help="sign-off's ir folder, with NET.voltage.csv")
parser.add_argument("--nets", default="VDD,VSS")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
parser.add_argument("--full-scale-mv", type=float, required=True)
parser.add_argument("--config", required=True, help="sign-off configuration: its macros and power.sources")
parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv, for the cell of each instance")
parser.add_argument("--pixels-per-um", type=float, default=2.0)
parser.add_argument("--bin-um", type=float, default=2.0)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            red, green, blue = (round(a + (b - a) * share) for a, b in zip(first, second))
            return 0xff000000 | red << 16 | green << 8 | blue
    return 0xff000000


nets = args.nets.split(",")
scale = args.pixels_per_um
width = round(args.die[0] * scale)
height = round(args.die[1] * scale)
gap, bar = 6, 12
image = lay.PixelBuffer(width, len(nets) * (height + gap) + bar)
image.fill(BACKGROUND)
with open(args.config, "rb") as stream:
    config = tomllib.load(stream)
sources = config.get("power", {}).get("sources", {})
macro_cells = {macro["name"] for macro in config.get("macro", [])}
with open(args.instances) as stream:
    macro_names = {row["instance"] for row in csv.DictReader(stream, delimiter="\t") if row["cell"] in macro_cells}

for panel, net in enumerate(nets):
    top = panel * (height + gap)
    reference = 0.0 if net.startswith("VSS") else args.supply
    # cells by bin of the map, macros by a square at their centre
    worst, macros = {}, []
    with open(f"{args.ir}/{net}.voltage.csv") as stream:
        for row in csv.DictReader(stream):
            x, y = float(row["X location"]), float(row["Y location"])
            drop = abs(float(row["Voltage"]) - reference) * 1e3
            if row["Instance"].replace("\\", "") in macro_names:
                macros.append((x, y, drop))
                continue
            key = (int(x / args.bin_um), int(y / args.bin_um))
            worst[key] = max(worst.get(key, 0.0), drop)
    step = args.bin_um * scale
    for (column, row), drop in worst.items():
        for x in range(round(column * step), min(width, round((column + 1) * step))):
            for y in range(round(row * step), min(height, round((row + 1) * step))):
                image.set_pixel(x, top + height - 1 - y, colour(drop / args.full_scale_mv))
    for x, y, drop in macros:
        for dx in range(-7, 8):
            for dy in range(-7, 8):
                px, py = int(x * scale) + dx, int(y * scale) + dy
                if 0 <= px < width and 0 <= py < height:
                    image.set_pixel(px, top + height - 1 - py, SOURCE if max(abs(dx), abs(dy)) == 7 else colour(drop / args.full_scale_mv))
    for _, source_x, source_y in sources.get(net, []):
        x, y = int(source_x * scale), int(source_y * scale)
        if 0 <= x < width and 0 <= y < height:
            image.set_pixel(x, top + height - 1 - y, SOURCE)
    print(f"{net}: worst {max([*worst.values(), *(drop for _, _, drop in macros)]):.2f} mV")

# colour bar from 0 to full scale, a tick each tenth
bar_top = len(nets) * (height + gap)
for x in range(width):
    fraction = x / (width - 1)
    tick = round(fraction * 10, 6).is_integer() or abs(fraction * 10 - round(fraction * 10)) < 0.5 * 10 / width
    for y in range(bar_top, bar_top + bar):
        image.set_pixel(x, y, SOURCE if tick and y < bar_top + 4 else colour(fraction))
image.write_png(args.out)
