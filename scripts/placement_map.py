"""Draws a placement as a small PNG: macros, and registers coloured by unit."""
import argparse

import klayout.db as kdb
import klayout.lay as lay

COLOURS = {
    "macro": 0x404040, "u_depcheck": 0xd62728, "u_dispatcher": 0x1f77b4, "u_intake": 0x2ca02c,
    "u_retire": 0xff7f0e, "u_allocator": 0x9467bd, "u_pe_table": 0x8c564b, "u_directory": 0xe377c2,
    "u_core_regs": 0x17becf, "u_regport": 0xbcbd22, "logic": 0xc8c8c8, "marker": 0x000000,
}

parser = argparse.ArgumentParser()
parser.add_argument("boxes")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=640)
args = parser.parse_args()

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("tsu")
layers = {}
die = None
with open(args.boxes) as boxes:
    for line in boxes:
        fields = line.split()
        if fields[0] == "die":
            die = kdb.DBox(*map(float, fields[1:5]))
            continue
        x1, y1, x2, y2 = map(float, fields[:4])
        group = fields[4] if fields[4] in COLOURS else "logic"
        if group not in layers:
            layers[group] = layout.layer(len(layers) + 1, 0, group)
        top.shapes(layers[group]).insert(kdb.DBox(x1, y1, x2, y2))
if die is None:
    raise SystemExit("no die line in " + args.boxes)
outline = layout.layer(100, 0, "die")
top.shapes(outline).insert(kdb.DPath([die.p1, kdb.DPoint(die.right, die.bottom), die.p2, kdb.DPoint(die.left, die.top), die.p1], 0.5))

view = lay.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
# logic first, so that registers and macros are drawn over it
order = ["logic"] + [name for name in COLOURS if name not in ("logic", "macro", "marker")] + ["macro", "marker"]
for name in order:
    if name not in layers:
        continue
    props = lay.LayerPropertiesNode()
    props.source = f"{layout.get_info(layers[name]).layer}/0"
    props.fill_color = COLOURS[name]
    props.frame_color = COLOURS[name]
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
props = lay.LayerPropertiesNode()
props.source = "100/0"
props.frame_color = 0x000000
props.fill_color = 0x000000
view.insert_layer(view.end_layers(), props)
view.max_hier()
height = round(args.width * die.height() / die.width())
view.save_image_with_options(args.out, args.width, height, 0, 0, 0, die, False)
