#!/usr/bin/env python3
import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("layout")
parser.add_argument("image")
parser.add_argument("width", nargs="?", type=int, default=1600)
parser.add_argument("--highlight", help="instance name prefix of cells drawn as markers, e.g. the cells of an ECO")
parser.add_argument("--regions", help="CSV of placement regions (name,x1,y1,x2,y2 in um) drawn as outlines")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
macro_lefs = os.environ["ADDITIONAL_LEFS"].split()
cell_lefs = [os.path.join(platform, "lef/sg13g2_tech.lef"), os.path.join(platform, "lef/sg13g2_stdcell.lef")]

# LAYOUT
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = cell_lefs + macro_lefs
config.produce_cell_outlines = True
config.produce_placement_blockages = False
config.produce_pin_names = False
config.produce_labels = False
config.produce_lef_labels = False
config.read_lef_with_def = False
view = lay.LayoutView()
view.load_layout(args.layout, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# CELL SIZES
sizes = {}
for lef in cell_lefs[1:] + macro_lefs:
    with open(lef) as lef_file:
        text = lef_file.read()
    for name, width_um, height_um in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE (\S+) BY (\S+) ;", text, re.M | re.S):
        sizes[name] = (round(float(width_um) / layout.dbu), round(float(height_um) / layout.dbu))

# MACROS AND MARKED CELLS
# The SRAM abstracts carry no outline, so each SRAM is drawn from its LEF size and DEF place as a shaded block
# with its name, to stand apart from the rows and the wiring.
macro_layer = layout.layer(db.LayerInfo(1000, 0))
marked_layer = layout.layer(db.LayerInfo(1001, 0))
label_size = round(top.bbox().height() / 40)
placed = re.compile(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
marked = 0
with open(args.layout) as def_file:
    for line in def_file:
        match = placed.match(line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        name = name.replace("\\", "")
        if master.startswith("RM_IHPSG13"):
            width, height = sizes[master]
            box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
            top.shapes(macro_layer).insert(box)
            label = re.sub(r"gen_cluster\[(\d+)\]\.u_cluster\.u_hist\.u_ram", r"cluster \1 history", name)
            label = {"u_search.u_hist.u_ram": "search history", "u_rank_engine.u_rank.u_ram": "rank",
                     "u_rx_window.u_head.u_ram": "extension head"}.get(label, label)
            text = db.Text(label, db.Trans(box.center()), label_size, -1)
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(macro_layer).insert(text)
        elif args.highlight and name.startswith(args.highlight) and not master.startswith("sg13g2_fill"):
            width, height = sizes[master]
            # A marker of 20 um keeps a single cell visible at the picture's scale.
            grow = max(0, (20000 - width) // 2)
            top.shapes(marked_layer).insert(db.Box(int(x), int(y), int(x) + width, int(y) + height).enlarged(grow, grow))
            marked += 1

# REGIONS
region_layer = layout.layer(db.LayerInfo(1002, 0))
if args.regions:
    with open(args.regions) as region_file:
        for line in region_file:
            fields = line.strip().split(",")
            if fields[0] == "name":
                continue
            x1, y1, x2, y2 = (round(float(value) / layout.dbu) for value in fields[1:5])
            top.shapes(region_layer).insert(db.Path([db.Point(x1, y1), db.Point(x2, y1), db.Point(x2, y2),
                                                     db.Point(x1, y2), db.Point(x1, y1)], round(6 / layout.dbu)))

# LAYERS
# Fills are hollow except for the macro and marker layers, which are solid and drawn last.
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
layer = view.begin_layers()
while not layer.at_end():
    layer.current().dither_pattern = 1
    layer.next()
for source, name, fill in (("1000/0@1", "macros", 0xc8b89a), ("1001/0@1", "marked cells", 0xff00ff),
                           ("1002/0@1", "regions", 0x0000ff)):
    props = lay.LayerPropertiesNode()
    props.source = source
    props.name = name
    props.frame_color = 0x000000
    props.fill_color = fill
    props.dither_pattern = 0
    props.width = 2
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.set_config("text-font", "2")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-color", "#4060a0")
view.set_config("no-stipple", "false")
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(args.image, args.width, round(args.width * 11 / 16))
print(f"wrote {args.image}" + (f", {marked} cells marked" if args.highlight else ""))
