#!/usr/bin/env python3
import sys
from pathlib import Path

import klayout.db as db

# Top cell with the kit's macros as empty cells, as a GDS streamed without their layouts would hold them.
# The second macro is left out altogether.
target, kit_paths = Path(sys.argv[1]), sys.argv[2:]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("rxfe")
for number, kit_path in enumerate(kit_paths):
    kit = db.Layout()
    kit.read(kit_path)
    macro = kit.top_cells()[0]
    if number == 1:
        continue
    empty = layout.create_cell(macro.name)
    top.insert(db.DCellInstArray(empty.cell_index(), db.DTrans(db.DVector(0, 1000 * number))))
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(str(target), options)
print(f"wrote {target}")
