#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TOLERANCE_MW = 0.01
REPORT_GROUPS = ["clock", "sequential", "combinational", "macro"]
REPORT_KINDS = ["internal", "switching", "leakage"]
CLOCK_PINS = {"CLK", "GATE", "A_CLK", "B_CLK"}
REPAIR = re.compile(r"^(place|rebuffer|split|wire|fanout)\d+$")
HOLD = re.compile(r"^hold\d+$")
PORT_BUFFER = re.compile(r"^(input|output)\d+$")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_APPLIER = re.compile(r"^(\s*foreach |\s+set name |\s+if \{\[info exists |\s*\}$)")
UNIT_GATE = ".u_clock_gate.u_cell"


def fail(text):
    print(f"ERROR {text}")
    print("POWER BREAKDOWN FAIL")
    sys.exit(1)


def read_lines(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text().splitlines()


# INPUTS
def read_report(path):
    if not path.is_file():
        fail(f"missing {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    keys = ["power_mw"] + [f"{name}_power_mw" for name in REPORT_GROUPS + REPORT_KINDS]
    missing = [key for key in keys if key not in figures]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return {key: float(figures[key]) for key in keys}


def read_instances(path):
    lines = read_lines(path)
    if not lines or lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"{path}: header is not the sign-off's instance table")
    cells = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unparsed line {line!r}")
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            fail(f"{path}:{number}: total is not internal + switching + leakage")
        if fields[0] in cells:
            fail(f"{path}:{number}: {fields[0]} is listed twice")
        cells[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3)
    if not cells:
        fail(f"{path}: no instances")
    return cells


def read_groups(path):
    groups = defaultdict(set)
    for line in read_lines(path):
        if line.startswith("GROUP "):
            _, group, name = line.split(" ", 2)
            groups[group].add(name)
    if not groups["sequential"] or not groups["clock"]:
        fail(f"{path}: no sequential or clock groups")
    return groups


def read_sinks(path):
    lines = read_lines(path)
    if not lines or lines[0] != "instance\tmaster\tsinks":
        fail(f"{path}: header is not the cell list's")
    sinks = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            fail(f"{path}:{number}: unparsed line {line!r}")
        sinks[fields[0]] = [sink.rpartition(":")[::2] for sink in fields[2].split()]
    return sinks


def read_clock_pins(path):
    lines = read_lines(path)
    if not lines or lines[0] != "instance\tcell\tinternal_w\tclock_pin_w":
        fail(f"{path}: header is not the clock pin table's")
    clock_pins = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 4:
                raise ValueError
            clock_pins[fields[0]] = (float(fields[2]) * 1e3, float(fields[3]) * 1e3)
        except ValueError:
            fail(f"{path}:{number}: unparsed line {line!r}")
    return clock_pins


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_lines(path), 1):
        if match := ACTIVITY.match(line):
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
        elif not ACTIVITY_APPLIER.match(line):
            fail(f"{path}:{number}: unparsed line {line!r}")
    return activity


# ROLES AND UNITS
def role_of(name, master, groups):
    if master.startswith("RM_"):
        return "macro"
    if name in groups["sequential"]:
        return "register"
    if name.endswith(UNIT_GATE):
        return "unit gate"
    if name.startswith(("u_occ_", "u_clk_test_mux.")):
        return "occ"
    if name in groups["clock"]:
        return "clock tree"
    if REPAIR.match(name):
        return "repair buffer"
    if HOLD.match(name):
        return "hold buffer"
    if PORT_BUFFER.match(name):
        return "port buffer"
    return "logic"


def named_unit(name):
    if "." in name:
        return name.split(".", 1)[0]
    return None


# An unnamed cell belongs to the unit whose named cells its outputs reach most. Each unnamed cell on the way
# passes on its own shares with a weight of one, and an output port counts as the unit "ports".
def attribute(cells, sinks):
    shares = {}

    def reach(start):
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in shares and not expanded:
                continue
            following = [sink for sink, _ in sinks.get(name, []) if not sink.startswith("port") and named_unit(sink) is None]
            if not expanded:
                shares[name] = None
                stack.append((name, True))
                stack.extend((sink, False) for sink in following if sink not in shares)
                continue
            total = defaultdict(float)
            for sink, pin in sinks.get(name, []):
                if sink == "port":
                    total["ports"] += 1
                elif (unit := named_unit(sink)) is not None:
                    total[unit] += 1
                elif shares.get(sink):
                    for unit, weight in shares[sink].items():
                        total[unit] += weight
            size = sum(total.values())
            shares[name] = {unit: weight / size for unit, weight in total.items()} if size else {}

    units = {}
    for name in cells:
        unit = named_unit(name)
        if unit is None:
            reach(name)
            found = shares[name]
            unit = max(sorted(found), key=found.get) if found else "unconnected"
        units[name] = unit
    return units, shares


# Clock cells below each unit gate, by walking its output through clock tree cells.
def below_gates(cells, sinks, roles):
    below = {}
    for gate in cells:
        if roles[gate] != "unit gate":
            continue
        stack = [gate]
        while stack:
            for sink, _ in sinks.get(stack.pop(), []):
                if sink in cells and roles[sink] == "clock tree" and sink not in below:
                    below[sink] = named_unit(gate)
                    stack.append(sink)
    return below


def clock_level(name, sinks, roles):
    reached = [(sink, pin) for sink, pin in sinks.get(name, [])]
    if any(pin in CLOCK_PINS and roles.get(sink) in ("register", "macro") for sink, pin in reached):
        return "leaf"
    return "upper"


# TABLES
def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).rjust(width) if index else str(value).ljust(width)
                        for index, (value, width) in enumerate(zip(row, widths))))


def mw(value):
    return f"{value:.3f}"


# SIZING LEVERS
# Lists of "instance cell" for scripts/power_swap.tcl, which measures each on the release database.
def write_swap_lists(folder, cells, sinks, roles):
    folder.mkdir(parents=True, exist_ok=True)
    tree = [name for name, role in roles.items() if role == "clock tree" and cells[name][0] == "sg13g2_buf_8"]
    leaves = [name for name in tree if clock_level(name, sinks, roles) == "leaf"]
    drive = [name for name, role in roles.items() if role in ("logic", "hold buffer", "port buffer", "repair buffer")
             and re.search(r"^sg13g2_(?!fill|decap|antenna|tie).*_[248]$", cells[name][0])]
    lists = {
        "leaf_buf_4": [(name, "sg13g2_buf_4") for name in leaves],
        "leaf_buf_2": [(name, "sg13g2_buf_2") for name in leaves],
        "tree_buf_4": [(name, "sg13g2_buf_4") for name in tree],
        "drive_1": [(name, re.sub(r"_[248]$", "_1", cells[name][0])) for name in drive],
        "repair_drive_1": [(name, "sg13g2_buf_1") for name, role in roles.items()
                           if role == "repair buffer" and cells[name][0] != "sg13g2_buf_1"],
    }
    for lever, swaps in lists.items():
        (folder / f"{lever}.txt").write_text("".join(f"{name} {master}\n" for name, master in swaps))


def main():
    parser = argparse.ArgumentParser(description="Power of the sign-off's workload run by group, unit, macro and clock tree.")
    parser.add_argument("run", type=Path, help="the sign-off's run folder (build/signoff/NAME)")
    parser.add_argument("cells", type=Path, help="folder of scripts/power_cells.tcl's tables for that run")
    parser.add_argument("--swap-lists", type=Path, help="write the cell swaps of the sizing levers to this folder")
    arguments = parser.parse_args()

    report = read_report(arguments.run / "report.json")
    cells = read_instances(arguments.run / "power/instances.tsv")
    groups = read_groups(arguments.run / "power/clocks.log")
    sinks = read_sinks(arguments.cells / "cells.tsv")
    clock_pins = read_clock_pins(arguments.cells / "clock_pins.tsv")
    activity = read_activity(arguments.run / "activity/activity.tcl")

    missing = [name for name in cells if name not in sinks]
    if missing:
        fail(f"{len(missing)} instances of the power table are not in the cell list, first {missing[0]}")

    # SIGN-OFF GROUPS
    sums = defaultdict(lambda: [0.0, 0.0, 0.0])
    for name, (master, *power) in cells.items():
        group = "macro" if master.startswith("RM_") else "clock" if name in groups["clock"] \
            else "sequential" if name in groups["sequential"] else "combinational"
        for index, value in enumerate(power):
            sums[group][index] += value
    total = sum(sum(power) for power in sums.values())
    rows = []
    for group in REPORT_GROUPS:
        internal, switching, leakage = sums[group]
        reported = report[f"{group}_power_mw"]
        rows.append([group, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage), mw(reported)])
        if abs(internal + switching + leakage - reported) > TOLERANCE_MW:
            fail(f"group {group} sums to {internal + switching + leakage:.3f} mW, report.json has {reported:.3f} mW")
    kinds = [sum(power[index] for power in sums.values()) for index in range(3)]
    rows.append(["total", *(mw(value) for value in kinds), mw(total), mw(report["power_mw"])])
    table("SIGN-OFF GROUPS (mW)", ["group", "internal", "switching", "leakage", "total", "report.json"], rows)
    for kind, value in zip(REPORT_KINDS, kinds):
        if abs(value - report[f"{kind}_power_mw"]) > TOLERANCE_MW:
            fail(f"{kind} power sums to {value:.3f} mW, report.json has {report[f'{kind}_power_mw']:.3f} mW")
    if abs(total - report["power_mw"]) > TOLERANCE_MW:
        fail(f"instances sum to {total:.3f} mW, report.json has power_mw {report['power_mw']:.3f}")

    # ROLES AND UNITS
    roles = {name: role_of(name, master, groups) for name, (master, *_) in cells.items()}
    units, shares = attribute(cells, sinks)
    gated = below_gates(cells, sinks, roles)
    for name, role in roles.items():
        if role == "register" and named_unit(name) is None:
            units[name] = "scan lockups"
        if role == "clock tree" and name in gated:
            units[name] = gated[name]
        if role == "occ":
            units[name] = "occ"
    missing = [name for name, role in roles.items() if role == "register" and name not in clock_pins]
    if missing:
        fail(f"{len(missing)} registers have no clock pin figure, first {missing[0]}")

    # PER UNIT
    columns = ["register clock pins", "register data", "logic", "repair buffers", "unit gate", "clock tree", "macros"]
    per_unit = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(lambda: defaultdict(int))
    for name, (master, internal, switching, leakage) in cells.items():
        role, unit, power = roles[name], units[name], internal + switching + leakage
        if role == "register":
            clock_pin = clock_pins[name][1]
            per_unit[unit]["register clock pins"] += clock_pin
            per_unit[unit]["register data"] += power - clock_pin
        elif role in ("logic", "hold buffer", "port buffer"):
            per_unit[unit]["logic"] += power
        elif role == "repair buffer":
            per_unit[unit]["repair buffers"] += power
        elif role in ("unit gate", "occ"):
            per_unit[unit]["unit gate"] += power
        elif role == "clock tree":
            per_unit[unit]["clock tree"] += power
        else:
            per_unit[unit]["macros"] += power
        counts[unit][role] += 1
    rows = []
    for unit in sorted(per_unit, key=lambda unit: -sum(per_unit[unit].values())):
        figures = per_unit[unit]
        rows.append([unit, counts[unit]["register"], *(mw(figures[column]) for column in columns), mw(sum(figures.values()))])
    sums_by_column = [sum(per_unit[unit][column] for unit in per_unit) for column in columns]
    rows.append(["total", sum(counts[unit]["register"] for unit in counts), *(mw(value) for value in sums_by_column),
                 mw(sum(sums_by_column))])
    table("PER UNIT (mW)", ["unit", "registers", *columns, "total"], rows)
    if abs(sum(sums_by_column) - report["power_mw"]) > TOLERANCE_MW:
        fail(f"units sum to {sum(sums_by_column):.3f} mW, report.json has power_mw {report['power_mw']:.3f}")

    # MACROS
    clock_rate = activity["clk_core"][0]
    rows = []
    for name, (master, internal, switching, leakage) in sorted(cells.items()):
        if roles[name] != "macro":
            continue
        duty = {pin: activity.get(f"{name}.{pin}", (0.0, 0.0))[1] for pin in
                ("A_MEN", "A_WEN", "A_REN", "B_MEN", "B_REN")}
        read_port = "A" if master.startswith("RM_IHPSG13_1P") else "B"
        write, read = duty["A_WEN"], duty[f"{read_port}_REN"]
        rows.append([name, master.replace("RM_IHPSG13_", "").replace("_c2_bm_bist", ""), f"{write:.3f}", f"{read:.3f}",
                     f"{write * duty['A_MEN']:.3f}", f"{read * duty[f'{read_port}_MEN']:.3f}",
                     mw(internal + switching + leakage)])
    # The power engine weighs each Liberty when-condition by the product of its pins' duties, so an enable that is
    # also the memory enable counts with its duty squared.
    table(f"MACROS (share of cycles enabled, and as the power engine weighs it; clock {clock_rate / 2e6:.2f} MHz)",
          ["macro", "kind", "write", "read", "write x MEN", "read x MEN", "mW"], rows)

    # CLOCK TREE
    tree = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_master = defaultdict(lambda: [0, 0.0])
    for name, (master, internal, switching, leakage) in cells.items():
        role = roles[name]
        if role not in ("clock tree", "unit gate", "occ"):
            continue
        if role == "clock tree":
            place = "below unit gates" if name in gated else "above unit gates"
            level = clock_level(name, sinks, roles)
            kind = f"{level} buffers {place}"
            by_master[(level, place, master)][0] += 1
            by_master[(level, place, master)][1] += internal + switching + leakage
        else:
            kind = "unit gates" if role == "unit gate" else "OCC and test mux"
        entry = tree[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
    rows = [[kind, count, mw(internal), mw(switching), mw(internal + switching + leakage)]
            for kind, (count, internal, switching, leakage) in sorted(tree.items())]
    rows.append(["total", sum(entry[0] for entry in tree.values()), mw(sum(entry[1] for entry in tree.values())),
                 mw(sum(entry[2] for entry in tree.values())), mw(sum(entry[1] + entry[2] + entry[3] for entry in tree.values()))])
    table("CLOCK NETWORK (mW; switching is the wire and pin load that each cell drives)",
          ["part", "cells", "internal", "switching", "total"], rows)
    rows = [[level, place, master, count, mw(power)] for (level, place, master), (count, power) in sorted(by_master.items())]
    table("CLOCK TREE BUFFERS BY CELL (mW)", ["level", "place", "cell", "cells", "total"], rows)

    # REGISTERS
    register_internal = sum(clock_pins[name][0] for name, role in roles.items() if role == "register")
    register_clock = sum(clock_pins[name][1] for name, role in roles.items() if role == "register")
    register_total = sum(sum(cells[name][1:]) for name, role in roles.items() if role == "register")
    table("REGISTERS (mW)", ["part", "mW"], [
        ["clock pins (internal power with data pins quiet)", mw(register_clock)],
        ["data (rest of internal power)", mw(register_internal - register_clock)],
        ["output nets (switching) and leakage", mw(register_total - register_internal)],
        ["total", mw(register_total)]])

    # WORKLOAD ACTIVITY
    rows = []
    for name in sorted(name for name, role in roles.items() if role == "unit gate"):
        rate = activity.get(f"{name}.GCLK", (None, None))[0]
        if rate is None:
            fail(f"no activity for {name}.GCLK")
        unit = named_unit(name)
        registers = [other for other in cells if roles[other] == "register" and units[other] == unit]
        data = sum(activity.get(f"{other}.Q", (0.0, 0.0))[0] for other in registers)
        rows.append([unit, f"{rate / clock_rate:.3f}", len(registers),
                     f"{data / (len(registers) * clock_rate / 2) if registers else 0:.3f}"])
    table("UNIT GATES IN THE WORKLOAD (clock share of cycles running; Q toggles per register per clk_core cycle)",
          ["unit", "clock", "registers", "Q toggles"], rows)

    # FLOORS
    macros = sum(sum(cells[name][1:]) for name, role in roles.items() if role == "macro")
    table("FLOORS (mW)", ["part", "mW"], [
        ["macros", mw(macros)],
        ["register clock pins", mw(register_clock)],
        ["rest: clock network, logic, register data, leakage", mw(total - macros - register_clock)],
        ["total", mw(total)]])
    if arguments.swap_lists:
        write_swap_lists(arguments.swap_lists, cells, sinks, roles)
    print("\nPOWER BREAKDOWN PASS")


if __name__ == "__main__":
    main()
