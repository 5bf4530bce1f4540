import argparse

import klayout.db as kdb
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
parser.add_argument("--out", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

options = kdb.LoadLayoutOptions()
options.lefdef_config.lef_files = args.lef
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_lef_macros = True

view = lay.LayoutView()
view.load_layout(args.def_file, options, True)
view.load_layer_props(args.layers)
view.max_hier()
box = view.active_cellview().cell.dbbox()
height = round(args.width * box.height() / box.width())
view.save_image_with_options(args.out, args.width, height, 0, 0, 0, box, False)
