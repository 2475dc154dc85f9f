#!/usr/bin/env python3
import os
import re
import sys
import tomllib
from pathlib import Path

try:
    import odb
except ImportError:
    # The odb module comes with OpenROAD's own interpreter.
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

ROOT = Path(__file__).resolve().parent.parent
TARGET_UTILIZATION = 56.0
# Whole rows and sites move the start figure by under 0.1 points and resizing during placement by a few
# tenths, while half a point (about 20,000 um2) still catches a core sized from the wrong area. Buffers are
# left out of the start figure because synthesis leaves none and every later one is the flow's.
UTILIZATION_TOLERANCE = 0.5
ADDED_CELLS = re.compile(r"sg13g2_(buf|dlygate)\w*")
HALO_UM = 10.0
MINIMUM_CHANNEL_UM = 80.0
HISTORY = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
HEAD = "RM_IHPSG13_2P_512x32_c2_bm_bist"
RANK = "RM_IHPSG13_1P_64x64_c2_bm_bist"
FORBIDDEN_LAYER = "TopMetal2"

failures = []


def fail(message):
    failures.append(message)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    return db, block


def check_utilization(block, core):
    cell_area = 0.0
    added_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        elif ADDED_CELLS.fullmatch(master.getName()):
            added_area += area
        elif not master.isFiller():
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * (cell_area + macro_area) / core_area
    now = 100 * (cell_area + added_area + macro_area) / core_area
    print(f"utilization at start {utilization:.2f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"core {core_area:.0f} um2), {now:.2f}% with the flow's {added_area:.0f} um2 of buffers")
    if abs(utilization - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization at start {utilization:.2f}% is outside {TARGET_UTILIZATION} +- {UTILIZATION_TOLERANCE}%")
    width = core[2] - core[0]
    height = core[3] - core[1]
    if not 1.4 <= width / height <= 1.6:
        fail(f"core outline {width:.0f} x {height:.0f} um is not near 3:2")


def macro_rows(block, core):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in macros}
    middle = (core[1] + core[3]) / 2
    north = sorted((i for i in macros if i.getMaster().getName() != RANK and boxes[i.getName()][1] > middle),
                   key=lambda i: boxes[i.getName()][0])
    south = sorted((i for i in macros if i.getMaster().getName() != RANK and boxes[i.getName()][3] < middle),
                   key=lambda i: boxes[i.getName()][0])
    return macros, boxes, north, south


def check_macros(block, core, macros, boxes, north, south):
    history = [i for i in macros if i.getMaster().getName() == HISTORY]
    ranks = [i for i in macros if i.getMaster().getName() == RANK]
    heads = [i for i in macros if i.getMaster().getName() == HEAD]
    if len(history) != 5 or len(ranks) != 1 or len(heads) != 1:
        fail(f"expected 5 history, 1 head and 1 rank memory, found {len(history)}, {len(heads)}, {len(ranks)}")
        return
    north_names = [i.getName() for i in north]
    south_names = [i.getName() for i in south]
    print("north row:", " ".join(north_names))
    print("south row:", " ".join(south_names))

    for row, edge, orientation in ((north, "north", "R0"), (south, "south", "MX")):
        if len(row) > 3:
            fail(f"{edge} row holds {len(row)} macros")
        for inst in row:
            box = boxes[inst.getName()]
            if inst.getOrient() != orientation:
                fail(f"{inst.getName()} has orientation {inst.getOrient()}, the {edge} row needs {orientation} (pins facing the band)")
            gap = core[3] - box[3] if edge == "north" else box[1] - core[1]
            if gap > 5.0:
                fail(f"{inst.getName()} stands {gap:.1f} um off the {edge} core edge")
        for left, right in zip(row, row[1:]):
            channel = boxes[right.getName()][0] - boxes[left.getName()][2]
            if channel < MINIMUM_CHANNEL_UM:
                fail(f"channel {left.getName()} | {right.getName()} is {channel:.1f} um")

    if [n for n in north_names if "search" in n] != [north_names[-1]] or sum("cluster" in n for n in north_names) != 2:
        fail("north row must hold two cluster memories and the search memory at its east end")
    if sum("cluster" in n for n in south_names) != 2 or heads[0].getName() != south_names[-1]:
        fail("south row must hold two cluster memories and the head memory at its east end")

    rank = ranks[0]
    rank_box = boxes[rank.getName()]
    search = [i for i in north if "search" in i.getName()]
    if rank.getOrient() != "MX":
        fail(f"{rank.getName()} has orientation {rank.getOrient()}, it needs MX (pins up, facing the search logic)")
    if search:
        search_box = boxes[search[0].getName()]
        if not (rank_box[3] < search_box[1] and rank_box[0] < search_box[2] and search_box[0] < rank_box[2]):
            fail(f"{rank.getName()} is not in the band under the search memory")
    if any(rank_box[1] < boxes[i.getName()][3] for i in south):
        fail(f"{rank.getName()} is not above the south row")


def check_keepouts(block, macros, boxes, north, south):
    for inst in macros:
        box = boxes[inst.getName()]
        halo = (box[0] - HALO_UM + 0.01, box[1] - HALO_UM + 0.01, box[2] + HALO_UM - 0.01, box[3] + HALO_UM - 0.01)
        for row in block.getRows():
            if overlaps(halo, box_um(block, row.getBBox())):
                fail(f"row {row.getName()} runs inside the {HALO_UM} um halo of {inst.getName()}")
                break
    soft = [box_um(block, b.getBBox()) for b in block.getBlockages() if b.isSoft()]
    for row in (north, south):
        for left, right in zip(row, row[1:]):
            x1, x2 = boxes[left.getName()][2], boxes[right.getName()][0]
            if not any(b[0] < x2 and x1 < b[2] for b in soft):
                fail(f"no soft blockage in the channel {left.getName()} | {right.getName()}")


def channels(boxes, row):
    return [(boxes[a.getName()][2], boxes[b.getName()][0]) for a, b in zip(row, row[1:])]


def check_pins(block, die, boxes, north, south):
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        if not pins:
            fail(f"pin {bterm.getName()} is not placed")
            continue
        box = box_um(block, pins[0].getBBox())
        if box[0] <= die[0]:
            side = "west"
        elif box[2] >= die[2]:
            side = "east"
        elif box[1] <= die[1]:
            side = "south"
        elif box[3] >= die[3]:
            side = "north"
        else:
            side = "inside"
        sides[bterm.getName()] = (side, (box[0] + box[2]) / 2)

    def expect(pattern, side):
        names = [n for n in sides if re.fullmatch(pattern, n)]
        if not names:
            fail(f"no pin matches {pattern}")
        for name in names:
            if sides[name][0] != side:
                fail(f"pin {name} is on the {sides[name][0]} side, expected {side}")
        return names

    expect(r"afe_data\[\d+\]|adc_clk|rst_adc_n", "west")
    expect(r"fft_data\[\d+\]|fft_valid|fft_sym", "east")
    north_pins = expect(r"cfg_.*|clk_core|rst_core_n|clk_cfg|rst_cfg_n|scan_.*|test_mode", "north")
    south_pins = expect(r"ref_data\[\d+\]|ref_sym", "south")

    def channel_of(name, spans):
        x = sides[name][1]
        return next((index for index, (x1, x2) in enumerate(spans) if x1 < x < x2), None)

    north_channels = channels(boxes, north)
    for name in north_pins:
        if channel_of(name, north_channels) is None:
            fail(f"pin {name} is not in a channel between north macros")
    if channel_of("clk_core", north_channels) != channel_of("scan_clk", north_channels):
        fail("clk_core and scan_clk are not in the same north channel")
    south_channels = channels(boxes, south)
    for name in south_pins:
        if channel_of(name, south_channels) is None:
            fail(f"pin {name} is not in a channel between south macros")


def check_layers(db, block):
    tech = db.getTech()
    limits = tomllib.loads((ROOT / "signoff/rxfe.limits.toml").read_text())
    top_layer = limits["routing"]["top_layer"]
    top_level = tech.findLayer(top_layer).getRoutingLevel()

    settings = [m.groups() for path in sorted((ROOT / "flow").glob("*.tcl"))
                for m in re.finditer(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", path.read_text())]
    if not settings:
        fail("no set_routing_layers in the flow scripts")
    for low, high in settings:
        if tech.findLayer(high) is None or tech.findLayer(high).getRoutingLevel() != top_level:
            fail(f"signal routing ends on {high}, the limit is {top_layer}")
        if tech.findLayer(low) is None:
            fail(f"unknown routing layer {low}")

    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer() if not shape.isVia() else None
                if layer is not None and layer.getName() == FORBIDDEN_LAYER:
                    fail(f"net {net.getName()} has a special wire on {FORBIDDEN_LAYER}")
                    break
        wire = net.getWire()
        if wire is not None and wire.getLength() > 0:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getRoutingLevel() > top_level:
                    fail(f"net {net.getName()} is routed on {layer.getName()}")
                    break
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is not None and (layer.getName() == FORBIDDEN_LAYER or layer.getRoutingLevel() > top_level):
                    fail(f"pin {bterm.getName()} has a shape on {layer.getName()}")
    supplies = [b for b in block.getBTerms() if b.getSigType() in ("POWER", "GROUND")]
    for bterm in supplies:
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if layers != {top_layer}:
            fail(f"supply pin {bterm.getName()} is on {sorted(layers)}, expected {top_layer}")
    if not supplies:
        fail("the block has no supply pins")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_floorplan.py PLACED.odb")
    db, block = load(sys.argv[1])
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    check_utilization(block, core)
    macros, boxes, north, south = macro_rows(block, core)
    check_macros(block, core, macros, boxes, north, south)
    check_keepouts(block, macros, boxes, north, south)
    check_pins(block, die, boxes, north, south)
    check_layers(db, block)
    if failures:
        print("FLOORPLAN CHECK FAILED")
        for failure in failures:
            print(f"  {failure}")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
