#!/usr/bin/env python3
# Layout picture

import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=800)
parser.add_argument("--hide", action="append", default=[], help="leave out the layers of this name, such as a supply mesh")
args = parser.parse_args()

# Read the placed design with the kit's and the blocks' LEF views
kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.macro_resolution_mode = 1
lefdef.lef_files = sorted(glob.glob(os.path.join(kit, "*.lef"))) + [os.path.abspath(lef) for lef in args.lef]
lefdef.read_lef_with_def = False
print(f"picture: reading {args.def_file}")

# Draw every layer, scaled to the requested width
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(args.def_file, options, True)
view.max_hier()

# Leave out the named layers, so that a mesh over the whole die does not hide the layout below it
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    info = view.active_cellview().layout().get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    if info is not None and info.name.split(".")[0] in args.hide:
        properties.visible = False
        view.set_layer_properties(iterator, properties)
    iterator.next()
box = view.active_cellview().cell.dbbox()
view.zoom_box(box)
height = max(1, int(args.width * box.height() / box.width()))
view.save_image(args.png, args.width, height)
print(f"picture: wrote {args.png} ({args.width} x {height})")
