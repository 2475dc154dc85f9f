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
EDGE_UM = 5.0
SOUTH_CENTRE_UM = 100.0
HISTORY = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
HEAD = "RM_IHPSG13_2P_512x32_c2_bm_bist"
RANK = "RM_IHPSG13_1P_64x64_c2_bm_bist"
FORBIDDEN_LAYER = "TopMetal2"

# LEVELS
# rxfe4 keeps three macros in each row, enters its clocks over the middle north macro on a layer that the
# SRAMs leave free, and takes the reference pins in the south channel between clusters 2 and 3.
LEVELS = {
    "rxfe": {"limits": "signoff/rxfe.limits.toml", "history": 4, "flow": ["flow"]},
    "rxfe4": {"limits": "signoff/rxfe4.limits.toml", "history": 5, "flow": ["flow", "flow/rxfe4"]},
}
SRAM_FREE_LAYERS = ("Metal5", "TopMetal1")
CLOCK_MIDDLE_UM = 50.0
TEST_PIN_SPREAD_UM = 100.0
OCC_REACH_UM = 100.0
design_level = "rxfe"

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


def cluster_index(name):
    match = re.search(r"cluster\\?\[(\d+)\\?\]", name)
    return int(match.group(1)) if match else None


def arrangement(db, block, core):
    """The floorplan's rule: three macros a row only with channels of at least 80 um."""
    width = microns(block, db.findMaster(HISTORY).getWidth())
    channel = ((core[2] - core[0]) - 3 * width) / 2
    return ("three_per_row" if channel >= MINIMUM_CHANNEL_UM else "two_per_row"), channel


def macro_rows(block, core):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in macros}
    north = sorted((i for i in macros if core[3] - boxes[i.getName()][3] <= EDGE_UM),
                   key=lambda i: boxes[i.getName()][0])
    south = sorted((i for i in macros if boxes[i.getName()][1] - core[1] <= EDGE_UM),
                   key=lambda i: boxes[i.getName()][0])
    return macros, boxes, north, south


def role(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    if master == RANK:
        return "rank"
    if master == HEAD:
        return "head"
    if "search" in name:
        return "search"
    return f"cluster{cluster_index(name)}"


def check_macros(block, core, layout, macros, boxes, north, south):
    history = [i for i in macros if i.getMaster().getName() == HISTORY]
    ranks = [i for i in macros if i.getMaster().getName() == RANK]
    heads = [i for i in macros if i.getMaster().getName() == HEAD]
    expected_history = LEVELS[design_level]["history"]
    if len(history) != expected_history or len(ranks) != 1 or len(heads) != 1:
        fail(f"expected {expected_history} history, 1 head and 1 rank memory, found {len(history)}, {len(heads)}, {len(ranks)}")
        return
    north_roles = [role(i) for i in north]
    south_roles = [role(i) for i in south]
    print("north row:", " ".join(i.getName() for i in north))
    print("south row:", " ".join(i.getName() for i in south))

    if design_level == "rxfe4":
        expected_north = ["cluster0", "cluster1", "search"]
        expected_south = ["cluster2", "cluster3", "head"]
        if layout != "three_per_row":
            fail("rxfe4 needs three macros in each row, and its core leaves channels under "
                 f"{MINIMUM_CHANNEL_UM} um")
    elif layout == "three_per_row":
        expected_north = ["cluster0", "cluster1", "search"]
        expected_south = ["cluster2", "head"]
    else:
        expected_north = ["cluster0", "search"]
        expected_south = ["cluster1", "cluster2"]
    if north_roles != expected_north:
        fail(f"north row holds {north_roles} from west to east, the arrangement needs {expected_north}")
    if south_roles != expected_south:
        fail(f"south row holds {south_roles} from west to east, the arrangement needs {expected_south}")

    # Pins face the band: down (R0) along the north edge, up (MX) along the south edge and in the band.
    for inst in macros:
        orientation = "R0" if role(inst) in expected_north else "MX"
        if inst.getOrient() != orientation:
            fail(f"{inst.getName()} has orientation {inst.getOrient()}, the arrangement needs {orientation} (pins facing the band)")
    for row, edge in ((north, "north"), (south, "south")):
        if row:
            if boxes[row[0].getName()][0] - core[0] > EDGE_UM:
                fail(f"{row[0].getName()} does not stand at the west end of the {edge} row")
            if core[2] - boxes[row[-1].getName()][2] > EDGE_UM:
                fail(f"{row[-1].getName()} does not stand at the east end of the {edge} row")
        for left, right in zip(row, row[1:]):
            channel = boxes[right.getName()][0] - boxes[left.getName()][2]
            if channel < MINIMUM_CHANNEL_UM:
                fail(f"channel {left.getName()} | {right.getName()} is {channel:.1f} um")

    south_top = max((boxes[i.getName()][3] for i in south), default=core[1])
    north_bottom = min((boxes[i.getName()][1] for i in north), default=core[3])
    rank = ranks[0]
    rank_box = boxes[rank.getName()]
    search = [i for i in north if role(i) == "search"]
    if search:
        search_box = boxes[search[0].getName()]
        if not (rank_box[3] < search_box[1] and rank_box[0] < search_box[2] and search_box[0] < rank_box[2]):
            fail(f"{rank.getName()} is not in the band under the search memory")
    if not (south_top < rank_box[1] and rank_box[3] < north_bottom):
        fail(f"{rank.getName()} is not in the band between the rows")

    if layout == "two_per_row" and design_level == "rxfe":
        head = heads[0]
        head_box = boxes[head.getName()]
        if not (south_top < head_box[1] and head_box[3] < north_bottom):
            fail(f"{head.getName()} is not in the band between the rows")
        if core[2] - head_box[2] > EDGE_UM or head_box[0] - rank_box[2] < MINIMUM_CHANNEL_UM - 0.5:
            fail(f"{head.getName()} is not at the east end of the band, east of the rank memory")


def check_keepouts(block, core, layout, macros, boxes, north, south):
    for inst in macros:
        box = boxes[inst.getName()]
        halo = (box[0] - HALO_UM + 0.01, box[1] - HALO_UM + 0.01, box[2] + HALO_UM - 0.01, box[3] + HALO_UM - 0.01)
        for row in block.getRows():
            if overlaps(halo, box_um(block, row.getBBox())):
                fail(f"row {row.getName()} runs inside the {HALO_UM} um halo of {inst.getName()}")
                break
    blockages = [(box_um(block, b.getBBox()), b.isSoft()) for b in block.getBlockages()]
    if design_level == "rxfe4":
        check_channel_blockages(boxes, north, south, blockages)
        return
    for left, right in zip(north, north[1:]):
        x1, x2 = boxes[left.getName()][2], boxes[right.getName()][0]
        if not any(soft and b[0] < x2 and x1 < b[2] for b, soft in blockages):
            fail(f"no soft blockage in the channel {left.getName()} | {right.getName()}")
    # The south row's open middle takes the reference registers and their fan-out.
    middle = (core[0] + core[2]) / 2
    south_top = max((boxes[i.getName()][3] for i in south), default=core[1])
    for b, soft in blockages:
        if b[0] < middle < b[2] and b[1] < south_top:
            fail(f"a blockage at {b} covers the middle of the south edge")


def check_channel_blockages(boxes, north, south, blockages):
    """Every channel but the reference channel (clusters 2 and 3, south) holds a soft blockage."""
    for row in (north, south):
        for left, right in zip(row, row[1:]):
            x1, x2 = boxes[left.getName()][2], boxes[right.getName()][0]
            inside = [(b, soft) for b, soft in blockages if b[0] < x2 and x1 < b[2] and
                      (b[1] < boxes[left.getName()][3] if row is south else b[3] > boxes[left.getName()][1])]
            if (role(left), role(right)) == ("cluster2", "cluster3"):
                if inside:
                    fail(f"a blockage at {inside[0][0]} covers the reference channel {left.getName()} | {right.getName()}")
            elif not any(soft for b, soft in inside):
                fail(f"no soft blockage in the channel {left.getName()} | {right.getName()}")


def channels(boxes, row):
    return [(boxes[a.getName()][2], boxes[b.getName()][0]) for a, b in zip(row, row[1:])]


def check_pins(block, die, core, boxes, north, south):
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
        sides[bterm.getName()] = (side, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def expect(pattern, side):
        names = [n for n in sides if re.fullmatch(pattern, n)]
        if not names:
            fail(f"no pin matches {pattern}")
        for name in names:
            if sides[name][0] != side:
                fail(f"pin {name} is on the {sides[name][0]} side, expected {side}")
        return names

    if design_level == "rxfe4":
        check_rxfe4_pins(block, die, core, boxes, north, south, sides, expect)
        return
    west_pins = expect(r"afe_data\[\d+\]|adc_clk|rst_adc_n", "west")
    east_pins = expect(r"fft_data\[\d+\]|fft_valid|fft_sym", "east")
    north_pins = expect(r"cfg_.*|clk_core|rst_core_n|clk_cfg|rst_cfg_n|scan_.*|test_mode", "north")
    south_pins = expect(r"ref_data\[\d+\]|ref_sym", "south")

    def channel_of(name, spans):
        x = sides[name][1]
        return next((index for index, (x1, x2) in enumerate(spans) if x1 < x < x2), None)

    north_channels = channels(boxes, north)
    for name in north_pins:
        if channel_of(name, north_channels) is None:
            fail(f"pin {name} is not in a channel between north macros")
    if "clk_core" in sides and "scan_clk" in sides and \
            channel_of("clk_core", north_channels) != channel_of("scan_clk", north_channels):
        fail("clk_core and scan_clk are not in the same north channel")
    south_channels = channels(boxes, south)
    middle = (die[0] + die[2]) / 2
    for name in south_pins:
        if channel_of(name, south_channels) is None or abs(sides[name][1] - middle) > SOUTH_CENTRE_UM:
            fail(f"pin {name} is not at the centre of the south edge between the south macros")
    south_top = max((boxes[i.getName()][3] for i in south), default=core[1])
    north_bottom = min((boxes[i.getName()][1] for i in north), default=core[3])
    for name in west_pins + east_pins:
        if not south_top < sides[name][2] < north_bottom:
            fail(f"pin {name} is not beside the band between the macro rows")


def pin_layers(block, name):
    return {box.getTechLayer().getName() for pin in block.findBTerm(name).getBPins() for box in pin.getBoxes()}


def supply_shapes(block, layer):
    shapes = []
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == layer:
                    shapes.append(box_um(block, shape))
    return shapes


def check_rxfe4_pins(block, die, core, boxes, north, south, sides, expect):
    west_pins = expect(r"afe_data\[\d+\]|adc_clk|rst_adc_n", "west")
    east_pins = expect(r"fft_data\[\d+\]|fft_valid|fft_sym", "east")
    register_pins = expect(r"cfg_.*|clk_cfg|rst_cfg_n", "north")
    test_pins = expect(r"clk_core|scan_clk|scan_en|scan_in\[\d+\]|scan_out\[\d+\]|test_mode|rst_core_n", "north")
    south_pins = expect(r"ref_data\[\d+\]|ref_sym", "south")

    def channel_of(name, spans):
        x = sides[name][1]
        return next((index for index, (x1, x2) in enumerate(spans) if x1 < x < x2), None)

    # Register port in one north channel.
    register_channels = {channel_of(name, channels(boxes, north)) for name in register_pins}
    if None in register_channels or len(register_channels) != 1:
        fail("the register port pins are not together in one channel between north macros")

    # Clock and test pins over the middle north macro, above the SRAMs' layers, clear of the straps.
    middle_macro = next((i for i in block.getInsts() if i.getMaster().getName() == HISTORY and role(i) == "cluster1"), None)
    if middle_macro is None:
        fail("no history memory of cluster 1 to hold the clock pins")
    elif "clk_core" not in sides or "scan_clk" not in sides:
        fail("clk_core or scan_clk has no placed pin")
    else:
        middle_box = boxes[middle_macro.getName()]
        middle = (die[0] + die[2]) / 2
        for name in ("clk_core", "scan_clk"):
            if abs(sides[name][1] - middle) > CLOCK_MIDDLE_UM:
                fail(f"pin {name} is {sides[name][1] - middle:+.1f} um from the middle of the north edge")
        for name in test_pins:
            x = sides[name][1]
            if not middle_box[0] < x < middle_box[2]:
                fail(f"pin {name} is not over the middle north macro {middle_macro.getName()}")
            if abs(x - sides["clk_core"][1]) > TEST_PIN_SPREAD_UM:
                fail(f"pin {name} is {abs(x - sides['clk_core'][1]):.1f} um from clk_core")
            layers = pin_layers(block, name)
            if not layers or not layers <= set(SRAM_FREE_LAYERS):
                fail(f"pin {name} is on {sorted(layers)}, which the SRAMs obstruct; use {' or '.join(SRAM_FREE_LAYERS)}")
        gaps = []
        tech = block.getDataBase().getTech()
        for layer in {layer for name in test_pins for layer in pin_layers(block, name)} & set(SRAM_FREE_LAYERS):
            spacing = microns(block, tech.findLayer(layer).getSpacing())
            straps = supply_shapes(block, layer)
            for name in test_pins:
                for pin in block.findBTerm(name).getBPins():
                    for shape in pin.getBoxes():
                        if shape.getTechLayer().getName() != layer:
                            continue
                        box = box_um(block, shape)
                        for strap in straps:
                            # The gap to the strap across the run from the pin into the core.
                            gap = max(strap[0] - box[2], box[0] - strap[2])
                            gaps.append(gap)
                            if gap < spacing:
                                fail(f"pin {name} on {layer} lies {gap:.2f} um from a supply strap at x "
                                     f"{strap[0]:.2f} um, the spacing is {spacing:.2f} um")
        if gaps:
            print(f"clock and test pins: clk_core at x {sides['clk_core'][1]:.2f} um on "
                  f"{'/'.join(sorted(pin_layers(block, 'clk_core')))}, {min(gaps):.2f} um from the nearest strap")
        occ = [inst for inst in block.getInsts() if inst.getName().startswith("u_occ_core.")]
        if not occ:
            fail("no cell of the core OCC u_occ_core")
        south_top = max(boxes[i.getName()][3] for i in south) if south else core[1]
        north_bottom = min((boxes[i.getName()][1] for i in north), default=core[3])
        for inst in occ:
            box = box_um(block, inst.getBBox())
            if not (south_top < box[1] and box[3] < north_bottom and
                    abs((box[0] + box[2]) / 2 - sides["clk_core"][1]) < OCC_REACH_UM):
                fail(f"OCC cell {inst.getName()} is not in the band under the clock pins")
                break

    # Reference pins in the open south channel between clusters 2 and 3.
    reference = [index for index, (left, right) in enumerate(zip(south, south[1:]))
                 if (role(left), role(right)) == ("cluster2", "cluster3")]
    for name in south_pins:
        if not reference or channel_of(name, channels(boxes, south)) != reference[0]:
            fail(f"pin {name} is not in the south channel between clusters 2 and 3")

    # AFE pins beside the band, FFT pins beside its east end above the head memory.
    south_top = max((boxes[i.getName()][3] for i in south), default=core[1])
    north_bottom = min((boxes[i.getName()][1] for i in north), default=core[3])
    head_top = max((boxes[i.getName()][3] for i in south if role(i) == "head"), default=south_top)
    for name in west_pins:
        if not south_top < sides[name][2] < north_bottom:
            fail(f"pin {name} is not beside the band between the macro rows")
    for name in east_pins:
        if not head_top < sides[name][2] < north_bottom:
            fail(f"pin {name} is not beside the band above the head memory")


def check_outline(die):
    """The locked bound on the die's aspect."""
    limits = tomllib.loads((ROOT / LEVELS[design_level]["limits"]).read_text())
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    for goal in limits.get("goal", []):
        if goal.get("figure") == "die_aspect_ratio":
            print(f"die aspect {aspect:.3f}, locked {goal['min']} to {goal['max']}")
            if not goal["min"] <= aspect <= goal["max"]:
                fail(f"die aspect {aspect:.3f} is outside {goal['min']} to {goal['max']}")
            return
    fail(f"{LEVELS[design_level]['limits']} has no die_aspect_ratio goal")


def check_layers(db, block):
    tech = db.getTech()
    limits = tomllib.loads((ROOT / LEVELS[design_level]["limits"]).read_text())
    top_layer = limits["routing"]["top_layer"]
    top_level = tech.findLayer(top_layer).getRoutingLevel()

    # The ECO's scratch routing stays below the held layers on purpose, so its scripts may end lower than the
    # limit but never above it.
    settings = [(m.group(1), m.group(2), path.name.startswith("eco_"))
                for folder in LEVELS[design_level]["flow"]
                for path in sorted((ROOT / folder).glob("*.tcl"))
                for m in re.finditer(r"set_routing_layers\s+-signal\s+(\w+)-(\w+)", path.read_text())]
    if not settings:
        fail("no set_routing_layers in the flow scripts")
    for low, high, eco in settings:
        level = tech.findLayer(high).getRoutingLevel() if tech.findLayer(high) is not None else None
        if level is None or level > top_level or (level != top_level and not eco):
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


CHAIN_COUNT = 8
LOCKUP = "sg13g2_dllrq_1"
DOMAIN_ROOTS = {"u_occ_adc.u_out_mux": "adc", "u_occ_core.u_out_mux": "core", "u_clk_test_mux.u_mux": "cfg"}
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|inv)\w*")


def clock_domain(inst):
    net = inst.findITerm("CLK").getNet() if inst.findITerm("CLK") else inst.findITerm("GATE_N").getNet()
    for _ in range(64):
        if net is None:
            return None
        driver = next((i for i in net.getITerms() if i.isOutputSignal()), None)
        if driver is None:
            return None
        source = driver.getInst()
        if source.getName() in DOMAIN_ROOTS:
            return DOMAIN_ROOTS[source.getName()]
        clock_input = source.findITerm("CLK") or source.findITerm("A")
        if clock_input is None:
            return None
        net = clock_input.getNet()
    return None


def next_in_chain(net, gate):
    """The scan input that a chain net feeds, through the buffer trees that repair put on it."""
    frontier = [net]
    for _ in range(16):
        following = []
        for net in frontier:
            if net is None:
                continue
            for iterm in net.getITerms():
                inst = iterm.getInst()
                pin = iterm.getMTerm().getName()
                if (pin == "SCD" or (pin == "D" and inst.getMaster().getName() == LOCKUP) or
                        (inst.getName() == gate and pin == "A")):
                    return iterm
            for iterm in net.getITerms():
                if iterm.isInputSignal() and PASS_THROUGH.fullmatch(iterm.getInst().getMaster().getName()):
                    following.append(next(i for i in iterm.getInst().getITerms() if i.isOutputSignal()).getNet())
        if not following:
            return None
        frontier = following
    return None


def check_chains(block):
    scan_flops = {i.getName() for i in block.getInsts() if i.findITerm("SCD") is not None}
    lengths = []
    seen = set()
    for chain in range(CHAIN_COUNT):
        gate = f"u_scan_out.u_gate_{chain}"
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or block.findInst(gate) is None:
            fail(f"chain {chain} has no scan_in port or no output gate {gate}")
            continue
        net, flops, domains, changes, last = port.getNet(), [], [], 0, None
        while True:
            iterm = next_in_chain(net, gate)
            if iterm is None:
                fail(f"chain {chain} breaks after {len(flops)} flops")
                break
            inst = iterm.getInst()
            if inst.getName() == gate:
                break
            if inst.getMaster().getName() == LOCKUP:
                changes += 1
                latch_domain = clock_domain(inst)
                net = inst.findITerm("Q").getNet()
                iterm = next_in_chain(net, gate)
                if iterm is None or iterm.getInst().getName() == gate:
                    fail(f"chain {chain} ends on a lockup latch")
                    break
                if domains and latch_domain != domains[-1]:
                    fail(f"lockup latch {inst.getName()} is not clocked by the launching domain {domains[-1]}")
                if domains and clock_domain(iterm.getInst()) == domains[-1]:
                    fail(f"lockup latch {inst.getName()} stands where the domain does not change")
                inst = iterm.getInst()
            elif domains and clock_domain(inst) != domains[-1]:
                fail(f"chain {chain} changes from {domains[-1]} to {clock_domain(inst)} at {inst.getName()} without a lockup latch")
            if inst.getName() in seen:
                fail(f"chain {chain} passes {inst.getName()} twice")
                break
            seen.add(inst.getName())
            flops.append(inst.getName())
            domains.append(clock_domain(inst))
            net = inst.findITerm("Q").getNet()
        if flops and re.search(r"u_sync|stage1", flops[-1]):
            fail(f"chain {chain} ends on the synchronizer flop {flops[-1]}")
        if flops and flops[0].startswith("u_occ_"):
            fail(f"chain {chain} holds OCC flops")
        lengths.append(len(flops))
        print(f"chain {chain}: {len(flops)} flops, {changes} lockup latches, domains {' '.join(dict.fromkeys(d or '?' for d in domains))}")
    if lengths and max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")
    missing = scan_flops - seen
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, {sorted(missing)[0]} among them")
    occ = [name for name in seen if name.startswith("u_occ_")]
    if occ:
        fail(f"OCC flops on a chain: {occ[:3]}")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_floorplan.py PLACED.odb")
    global design_level
    db, block = load(sys.argv[1])
    design_level = block.getName()
    if design_level not in LEVELS:
        sys.exit(f"no floorplan rules for the block {design_level}")
    die = box_um(block, block.getDieArea())
    core = box_um(block, block.getCoreArea())
    print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    check_utilization(block, core)
    if design_level == "rxfe4":
        check_outline(die)
    layout, channel = arrangement(db, block, core)
    print(f"arrangement {layout}: a row of three history macros would leave {channel:.2f} um channels")
    macros, boxes, north, south = macro_rows(block, core)
    check_macros(block, core, layout, macros, boxes, north, south)
    check_keepouts(block, core, layout, macros, boxes, north, south)
    check_pins(block, die, core, boxes, north, south)
    check_layers(db, block)
    check_chains(block)
    if failures:
        print("FLOORPLAN CHECK FAILED")
        for failure in failures:
            print(f"  {failure}")
        sys.exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
