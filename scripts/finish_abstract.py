#!/usr/bin/env python3
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", os.path.abspath(__file__), *sys.argv[1:]])

SUPPLY_LAYER = "TopMetal1"

database, raw_lef, out_lef = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


def um(value):
    return f"{value / dbu:g}"


# ANTENNA AREAS
# An SRAM pin that gives its gate once per layer counts once, at its largest value.
def gate_area(mterm):
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return max((area for area, _ in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)


def diff_area(mterm):
    return max((area for area, _ in mterm.getDiffArea()), default=0.0)


antenna = {}
for bterm in block.getBTerms():
    if bterm.getSigType() != "SIGNAL":
        continue
    iterms = bterm.getNet().getITerms()
    gate = sum(gate_area(iterm.getMTerm()) for iterm in iterms if iterm.getIoType() == "INPUT")
    diff = sum(diff_area(iterm.getMTerm()) for iterm in iterms)
    layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
    antenna[bterm.getName()] = (gate, diff, layer)

# TOPMETAL1 OBSTRUCTION
# The obstruction stands one spacing clear of the supply straps, so that the chip grid's vias can land on them.
spacing = db.getTech().findLayer(SUPPLY_LAYER).getSpacing()
keepout = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() and box.getTechLayer().getName() == SUPPLY_LAYER:
                    keepout.append((box.xMin() - spacing, box.yMin() - spacing, box.xMax() + spacing, box.yMax() + spacing))
if not keepout:
    fail(f"no supply pin on {SUPPLY_LAYER}")
lines = open(raw_lef).read().splitlines()
size = [line.split() for line in lines if line.split()[:1] == ["SIZE"]]
if len(size) != 1:
    fail(f"{raw_lef} has no single SIZE line")
width, height = round(float(size[0][1]) * dbu), round(float(size[0][3]) * dbu)
edges = sorted({0, width} | {min(max(x, 0), width) for box in keepout for x in (box[0], box[2])})
obstruction = []
for left, right in zip(edges, edges[1:]):
    covered = sorted((box[1], box[3]) for box in keepout if box[0] < right and box[2] > left)
    y = 0
    for bottom, top in covered:
        if bottom > y:
            obstruction.append((left, y, right, bottom))
        y = max(y, top)
    if y < height:
        obstruction.append((left, y, right, height))

# REWRITE
output = []
pin = None
in_obs = False
skip_rects = False
found_obs = False
written = set()
for line in lines:
    words = line.split()
    if words[:1] == ["PIN"]:
        pin = words[1]
    elif words[:1] == ["OBS"]:
        in_obs = True
    elif words[:1] == ["END"] and in_obs:
        in_obs = False
    if in_obs and words[:1] == ["LAYER"]:
        skip_rects = words[1] == SUPPLY_LAYER
        output.append(line)
        if skip_rects:
            found_obs = True
            output += [f"     RECT  {um(x1)} {um(y1)} {um(x2)} {um(y2)} ;" for x1, y1, x2, y2 in obstruction]
        continue
    if skip_rects and words[:1] == ["RECT"]:
        continue
    output.append(line)
    if words == ["USE", "SIGNAL", ";"] and pin is not None:
        if pin not in antenna:
            fail(f"pin {pin} of the abstract is not a port of the database")
        gate, diff, layer = antenna[pin]
        if diff > 0:
            output.append(f"    ANTENNADIFFAREA {diff:.4f} LAYER {layer} ;")
        if gate > 0:
            output += ["    ANTENNAMODEL OXIDE1 ;", f"      ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;"]
        written.add(pin)
if not found_obs:
    fail(f"the abstract has no {SUPPLY_LAYER} obstruction")
if written != set(antenna):
    fail(f"ports missing from the abstract: {sorted(set(antenna) - written)}")
open(out_lef, "w").write("\n".join(output) + "\n")

bare = sorted(name for name, (gate, diff, _) in antenna.items() if gate == 0 and diff == 0)
print(f"{len(antenna)} signal pins, {len(antenna) - len(bare)} with antenna areas, "
      f"largest gate area {max(gate for gate, _, _ in antenna.values()):.4f} um2")
print(f"reaching no gate or diffusion: {' '.join(bare) if bare else 'none'}")
print(f"{SUPPLY_LAYER} obstruction in {len(obstruction)} rectangles, {um(spacing)} um clear of the supply pins")
