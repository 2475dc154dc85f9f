#!/usr/bin/env python3
import sys
from pathlib import Path

import klayout.db as db


def fail(message):
    print(f"ERROR {message}")
    print("GDS MACRO CHECK FAIL")
    sys.exit(1)


def load(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


if len(sys.argv) < 3:
    sys.exit("usage: check_gds_macros.py VIEW_GDS KIT_GDS...")
view_path = Path(sys.argv[1])
view = load(view_path)
tops = view.top_cells()
if len(tops) != 1:
    fail(f"{len(tops)} top cells in {view_path}")
top = tops[0]
print(f"{view_path}: top cell {top.name}")

# MACROS AGAINST THE KIT
# The merged GDS repeats the shapes of sub-cells that the memories share, so their layers are compared
# after merging, not shape by shape. Hierarchical regions keep this to seconds.
store = db.DeepShapeStore()
store.threads = 4
errors = []
for kit_path in sys.argv[2:]:
    kit = load(kit_path)
    macro = kit.top_cells()[0]
    cell = view.cell(macro.name)
    if cell is None:
        errors.append(f"{macro.name} is missing")
        continue
    placed = sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
    if placed == 0:
        errors.append(f"{macro.name} is not placed in {top.name}")
    layers = {kit.get_info(index) for index in kit.layer_indexes()} | {view.get_info(index) for index in view.layer_indexes()}
    differing = []
    for info in sorted(layers, key=lambda info: (info.layer, info.datatype)):
        kit_index = kit.find_layer(info)
        view_index = view.find_layer(info)
        drawn = db.Region(macro.begin_shapes_rec(kit_index), store) if kit_index is not None else db.Region()
        streamed = db.Region(cell.begin_shapes_rec(view_index), store) if view_index is not None else db.Region()
        if not (drawn ^ streamed).is_empty():
            differing.append(f"{info.layer}/{info.datatype}")
    print(f"{macro.name}: placed {placed} times, {len(layers)} layers compared, {len(differing)} differ")
    if differing:
        errors.append(f"{macro.name} differs from the kit on {len(differing)} layers: {' '.join(differing[:8])}")

for error in errors:
    print(f"ERROR {error}")
print("GDS MACRO CHECK FAIL" if errors else "GDS MACRO CHECK PASS")
sys.exit(1 if errors else 0)
