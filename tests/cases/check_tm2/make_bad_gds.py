#!/usr/bin/env python3
import sys
from pathlib import Path

import klayout.db as db

# TopMetal2 drawing and label purposes of IHP SG13G2
DRAWING = (134, 0)
LABEL = (134, 25)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_bad")
drawing = layout.layer(*DRAWING)
label = layout.layer(*LABEL)


def box(x1, y1, x2, y2):
    top.shapes(drawing).insert(db.DBox(x1, y1, x2, y2))


# wide strap and a thin line 3 um away over 200 um: one TM2.bR pair
box(0, 0, 10, 200)
box(13, 0, 15, 200)

# the same space over only 40 um: allowed
box(40, 0, 50, 40)
box(53, 0, 55, 40)

# two lines under 5 um wide, 3 um apart over 200 um: allowed
box(80, 0, 84, 200)
box(87, 0, 91, 200)

# wide strap and a thin line 6 um away: allowed
box(120, 0, 130, 200)
box(136, 0, 138, 200)

# a U-shaped strap whose wide arms are 3 um apart over 190 um: one TM2.bR notch
box(160, 0, 170, 200)
box(173, 0, 183, 200)
box(160, 0, 183, 10)

# a pin label alone is allowed
top.shapes(label).insert(db.DText("VDD", db.DTrans(db.DVector(5, 100))))

target = Path(sys.argv[1])
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(str(target), options)
print(f"wrote {target}")
