#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

WIDE = 5.0         # um, a line at least this wide
SPACE = 5.0        # um, needs this much space
RUN = 50.0         # um, where the parallel run is longer


def fail(text):
    print(f"ERROR {text}")
    print("TM2 CHECK FAIL")
    sys.exit(1)


# Layer number and datatypes of TopMetal2 from the platform's GDS map (name, purposes, layer, datatype).
def topmetal2_layers(map_file):
    if not map_file.is_file():
        fail(f"missing layer map {map_file}")
    layer = None
    wire_types = set()
    for line in map_file.read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "TopMetal2":
            layer = int(fields[2])
            purposes = fields[1].split(",")
            if "NET" in purposes or "PIN" in purposes:
                wire_types.add(int(fields[3]))
    if layer is None or not wire_types:
        fail(f"no TopMetal2 wiring layer in {map_file}")
    return layer, sorted(wire_types)


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing (TM2.bR) and area")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the file has more than one")
    parser.add_argument("--allow-shapes", action="store_true", help="TopMetal2 shapes are expected")
    parser.add_argument("--map", default=str(Path(os.environ.get("FLOW_HOME", "/nonexistent"))
                                             / "platforms/ihp-sg13g2/sg13g2.map"))
    args = parser.parse_args()

    layer_number, wire_types = topmetal2_layers(Path(args.map))
    if not Path(args.gds).is_file():
        fail(f"missing {args.gds}")
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(f"cannot read {args.gds}: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{len(tops)} top cells in {args.gds}, name one with --top")
        top = tops[0]
    dbu = layout.dbu

    # TOPMETAL2 SHAPES
    wires = db.Region()
    shape_count = 0
    label_count = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != layer_number:
            continue
        shapes = db.Region(top.begin_shapes_rec(index))
        shape_count += shapes.count()
        label_count += db.Texts(top.begin_shapes_rec(index)).count()
        if info.datatype in wire_types:
            wires += shapes
    wires.merge()
    area = wires.area() * dbu * dbu
    print(f"{args.gds}: top cell {top.name}, TopMetal2 is {layer_number}/{'+'.join(map(str, wire_types))}")
    print(f"TopMetal2 shapes {shape_count}, labels {label_count}, wiring area {area:.1f} um2")

    failed = False
    if shape_count and not args.allow_shapes:
        print(f"ERROR {shape_count} TopMetal2 shapes, and this block draws nothing on TopMetal2 except pin labels")
        failed = True

    # WIDE LINE SPACING
    # Lines at least WIDE um across survive shrinking and growing by half of it. Every space under SPACE with a
    # projected run over RUN is found, notches of one shape included, and kept where one side is a wide line's edge.
    half = round(WIDE / 2 / dbu)
    wide = wires.sized(-half).sized(half) & wires
    wide_edges = wide.edges()
    spaces = wires.space_check(round(SPACE / dbu), False, db.Region.Projection, None, round(RUN / dbu) + 1, None)
    pairs = [pair for pair in spaces.each()
             if not (db.Edges([pair.first]) & wide_edges).is_empty()
             or not (db.Edges([pair.second]) & wide_edges).is_empty()]
    print(f"wide TopMetal2 parts: {wide.count()}, spaces under {SPACE} um over more than {RUN} um: {spaces.count()}, "
          f"beside a wide line: {len(pairs)}")
    for pair in pairs:
        first = pair.first.transformed(db.CplxTrans(dbu))
        second = pair.second.transformed(db.CplxTrans(dbu))
        run = min(first.length(), second.length())
        print(f"  TM2.bR space {pair.distance() * dbu:.3f} um over {run:.1f} um: "
              f"({first.p1.x:.2f}, {first.p1.y:.2f})-({first.p2.x:.2f}, {first.p2.y:.2f}) and "
              f"({second.p1.x:.2f}, {second.p1.y:.2f})-({second.p2.x:.2f}, {second.p2.y:.2f})")
    if pairs:
        failed = True

    print("TM2 CHECK FAIL" if failed else "TM2 CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
