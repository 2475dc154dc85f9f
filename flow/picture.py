#!/usr/bin/env python3
import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram")
layout_file, image_file = sys.argv[1:3]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600

# LAYOUT
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef/sg13g2_tech.lef"), os.path.join(platform, "lef/sg13g2_stdcell.lef")] + \
    os.environ["ADDITIONAL_LEFS"].split()
config.produce_cell_outlines = True
config.produce_placement_blockages = False
config.read_lef_with_def = False
view = lay.LayoutView()
view.load_layout(layout_file, options, True)

# LAYERS
# Cell interiors hide the placement at this size, so cells are drawn as outlines.
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-text-transform", "false")
view.set_config("cell-box-color", "#4060a0")
view.set_config("no-stipple", "true")
view.max_hier_levels = 1
view.zoom_fit()
view.save_image(image_file, width, round(width * 11 / 16))
print(f"wrote {image_file}")
