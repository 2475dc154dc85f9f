#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = ["slow", "typ", "fast"]
CLOCK_MODES = {"adc_clk": "func", "clk_core": "func", "clk_cfg": "func", "scan_clk": "shift"}


def fail(message):
    sys.exit(f"ERROR {message}")


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


# Pin names with whole buses by their name and part of a bus by its runs of bits.
def names(pins, widths):
    buses = defaultdict(list)
    for pin in pins:
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        buses[bus.group(1) if bus else pin].append(int(bus.group(2)) if bus else None)
    words = []
    for bus, bits in buses.items():
        if bits == [None] or len(bits) == widths[bus]:
            words.append(f"``{bus}``")
        else:
            bits = sorted(bits)
            starts = [bit for bit in bits if bit - 1 not in bits]
            ends = [bit for bit in bits if bit + 1 not in bits]
            words += [f"``{bus}[{start}]``" if start == end else f"``{bus}[{start}]`` to ``{bus}[{end}]``"
                      for start, end in zip(starts, ends)]
    return ", ".join(words)


def bus_widths(pins):
    widths = defaultdict(int)
    for pin in pins:
        widths[re.sub(r"\[\d+\]$", "", pin["name"])] += 1
    return widths


# CLOCK TREE PATHS
# The rising-edge clock tree path of each clock pin, earliest and latest register, from the Liberty of the
# pin's mode at each corner.
def clock_paths(views, design, run):
    rows = []
    for clock, mode in CLOCK_MODES.items():
        row = [f"``{clock}``", mode]
        for corner in CORNERS:
            path = views / f"{design}_{mode}_{corner}.lib"
            if not path.is_file():
                fail(f"missing {path}")
            pin = re.search(rf'pin\("{clock}"\) \{{\n(.*?)\n    \}}\n', path.read_text(), re.S)
            if not pin:
                fail(f"no pin {clock} in {path}")
            ends = [re.search(rf'{kind}_clock_tree_path;\s*cell_rise\(scalar\) \{{\s*values\("([\d.]+)"', pin.group(1))
                    for kind in ("min", "max")]
            if not all(ends):
                fail(f"no clock tree path of {clock} in {path}")
            row.append(" to ".join(f"{float(end.group(1)):.3f}" for end in ends))
        rows.append(row)
    return table(f"Clock tree path, earliest to latest register, rising edge, {run} (ns)",
                 ["Clock", "Views", "Slow", "Typical", "Fast"], rows)


# PORT BUDGET REFERENCES
# The register clock pin that each clock's port budgets count from, as write_sdc resolved it in each mode.
def budget_references(views, design, run):
    references = defaultdict(list)
    for mode in ["func", "shift", "capture"]:
        path = views / f"{design}_{mode}.sdc"
        if not path.is_file():
            fail(f"missing {path}")
        found = re.findall(r"-clock \[get_clocks \{(\w+)\}\].*?-reference_pin \[get_pins \{(\S+)\}\]", path.read_text())
        for clock, pin in sorted(set(found)):
            references[(clock, pin)].append(mode)
    rows = [[f"``{clock}``", ", ".join(modes), f"``{pin}``"] for (clock, pin), modes in sorted(references.items())]
    return table(f"Register that the port budgets count from, {run}", ["Clock", "Modes", "Reference pin"], rows)


# PINS AND ANTENNA AREAS
def abstract_pins(views, design):
    path = views / f"{design}.lef"
    if not path.is_file():
        fail(f"missing {path}")
    text = path.read_text()
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    if not size:
        fail(f"no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = []
    for name, body in re.findall(r"  PIN (\S+)\n(.*?)  END \1\n", text, re.S):
        if "USE SIGNAL" not in body:
            continue
        layer = re.search(r"LAYER (\S+) ;", body).group(1)
        x1, y1, x2, y2 = (float(value) for value in re.search(r"RECT\s+([-\d. ]+);", body).group(1).split())
        edge = ("west" if x1 <= 0 else "east" if x2 >= width else "south" if y1 <= 0
                else "north" if y2 >= height else None)
        if edge is None:
            fail(f"pin {name} touches no edge of {path}")
        gate = re.search(r"ANTENNAGATEAREA (\S+)", body)
        diff = re.search(r"ANTENNADIFFAREA (\S+)", body)
        pins.append(dict(name=name, edge=edge, layer=layer, x=(x1 + x2) / 2, y=(y1 + y2) / 2,
                         gate=gate.group(1) if gate else "none", diff=diff.group(1) if diff else "none"))
    return width, height, pins


def pin_map(pins, run):
    widths = bus_widths(pins)
    groups = defaultdict(list)
    for pin in pins:
        groups[(pin["edge"], pin["layer"])].append(pin)
    rows = []
    for edge in ["west", "south", "east", "north"]:
        for (side, layer), members in sorted(groups.items()):
            if side != edge:
                continue
            axis = "y" if edge in ("west", "east") else "x"
            places = [pin[axis] for pin in members]
            ordered = (pin["name"] for pin in sorted(members, key=lambda pin: pin[axis]))
            rows.append([edge, names(ordered, widths), layer,
                         f"{axis} {min(places):,.0f} to {max(places):,.0f}"])
    return table(f"Signal pins, R0, from the lower left corner, {run}",
                 ["Edge", "Pins", "Layer", "Position (um)"], rows)


def antenna_areas(pins, run):
    widths = bus_widths(pins)
    groups = defaultdict(list)
    for pin in pins:
        groups[(pin["gate"], pin["diff"])].append(pin["name"])
    rows = [[names(members, widths), gate, diff] for (gate, diff), members in
            sorted(groups.items(), key=lambda item: (-len(item[1]), item[0]))]
    return table(f"Antenna areas of the abstract's pins, {run}",
                 ["Pins", "``ANTENNAGATEAREA`` (um2)", "``ANTENNADIFFAREA`` (um2)"], rows)


def main():
    parser = argparse.ArgumentParser(description="tables of the integration notes from a level's views")
    parser.add_argument("views")
    parser.add_argument("design")
    parser.add_argument("--run", required=True, help="run that the views come from")
    args = parser.parse_args()
    views = Path(args.views)
    width, height, pins = abstract_pins(views, args.design)
    print(f"Outline {width:,.2f} x {height:,.2f} um, {len(pins)} signal pins, {args.run}\n")
    print(pin_map(pins, args.run))
    print(clock_paths(views, args.design, args.run))
    print(budget_references(views, args.design, args.run))
    print(antenna_areas(pins, args.run))


if __name__ == "__main__":
    main()
