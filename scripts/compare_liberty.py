#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ["func", "shift", "capture"]
CORNERS = ["slow", "fast", "typ"]
TABLES = ["cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"]
TOKEN = re.compile(r'\s*(?:("[^"\n]*")|([A-Za-z0-9_.+\-\[\]]+)|([(){}:;,]))')


class LibertyError(Exception):
    pass


# READER
# A generic reader of groups, simple and complex attributes, then a model that knows only what
# write_timing_model writes. Anything else is an error, never skipped.
def tokens(path, text):
    position, line = 0, 1
    found = []
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise LibertyError(f"cannot parse {path} line {line}: {text[position:].strip()[:40]}")
            return found
        line += text.count("\n", position, match.start(match.lastindex))
        found.append((match.group(match.lastindex), line))
        position = match.end()


class Reader:
    def __init__(self, path):
        self.path = path
        self.items = tokens(path, open(path).read())
        self.index = 0

    def error(self, why):
        line = self.items[min(self.index, len(self.items) - 1)][1] if self.items else 0
        raise LibertyError(f"cannot parse {self.path} line {line}: {why}")

    def peek(self, ahead=0):
        return self.items[self.index + ahead][0] if self.index + ahead < len(self.items) else None

    def take(self, expected=None):
        if self.index >= len(self.items):
            self.error("file ends early")
        value = self.items[self.index][0]
        if expected is not None and value != expected:
            self.error(f"{expected} expected, found {value}")
        self.index += 1
        return value

    def word(self):
        value = self.take()
        if value in "(){}:;,":
            self.error(f"name expected, found {value}")
        return value

    # A simple attribute may end at the end of its line without a semicolon, as the cell's area does.
    def statement(self):
        name = self.word()
        if self.peek() == ":":
            self.take()
            value = self.word()
            line = self.items[self.index - 1][1]
            if self.peek() == ";":
                self.take()
            elif self.index < len(self.items) and self.items[self.index][1] == line:
                self.error(f"; expected after {name}")
            return ("attribute", name, value.strip('"'))
        self.take("(")
        arguments = []
        while self.peek() != ")":
            arguments.append(self.word().strip('"'))
            if self.peek() == ",":
                self.take()
        self.take(")")
        if self.peek() == ";":
            self.take()
            return ("complex", name, arguments)
        self.take("{")
        body = []
        while self.peek() != "}":
            if self.peek() is None:
                self.error(f"group {name} not closed")
            body.append(self.statement())
        self.take("}")
        return ("group", name, arguments, body)

    def library(self):
        top = self.statement()
        if top[0] != "group" or top[1] != "library" or self.index != len(self.items):
            self.error("one library group expected")
        return top


def split(path, body, attributes, complexes, groups, where):
    values, found = {}, {name: [] for name in groups}
    for item in body:
        kind, name = item[0], item[1]
        allowed = {"attribute": attributes, "complex": complexes, "group": groups}[kind]
        if name not in allowed:
            raise LibertyError(f"cannot parse {path}: {kind} {name} in {where} is not known to this check")
        if kind == "group":
            found[name].append(item)
        else:
            if name in values:
                raise LibertyError(f"cannot parse {path}: {name} given twice in {where}")
            values[name] = item[2]
    return values, found


def read_table(path, group, where):
    values, _ = split(path, group[3], [], ["index_1", "values"], [], where)
    if "values" not in values or len(values["values"]) != 1:
        raise LibertyError(f"cannot parse {path}: {where} has no single row of values")
    if (group[2] == ["scalar"]) == ("index_1" in values):
        raise LibertyError(f"cannot parse {path}: {where} has an index that its template does not match")
    numbers = [float(value) for value in values["values"][0].split(",")]
    index = [float(value) for value in values["index_1"][0].split(",")] if "index_1" in values else [None]
    if len(numbers) != len(index):
        raise LibertyError(f"cannot parse {path}: {where} has {len(numbers)} values for {len(index)} points")
    return {"template": group[2][0], "index": index, "values": numbers}


def read_pin(path, group, bus, pins):
    name = group[2][0]
    if name in pins:
        raise LibertyError(f"cannot parse {path}: pin {name} given twice")
    values, found = split(path, group[3], ["direction", "capacitance", "clock"], [], ["timing"], f"pin {name}")
    arcs = {}
    for timing in found["timing"]:
        where = f"a timing group of pin {name}"
        arc, tables = split(path, timing[3], ["related_pin", "timing_type", "timing_sense"], [], TABLES, where)
        if "timing_type" not in arc:
            raise LibertyError(f"cannot parse {path}: {where} has no timing_type")
        key = (arc.get("related_pin", ""), arc["timing_type"])
        if key in arcs:
            raise LibertyError(f"cannot parse {path}: pin {name} has two {key[1]} arcs from {key[0] or 'itself'}")
        arcs[key] = {"sense": arc.get("timing_sense", ""), "tables": {}}
        for kind, groups in tables.items():
            if len(groups) > 1:
                raise LibertyError(f"cannot parse {path}: {where} has {kind} twice")
            if groups:
                arcs[key]["tables"][kind] = read_table(path, groups[0], f"{kind} of pin {name}")
    pins[name] = {"bus": bus, "direction": values.get("direction"), "clock": values.get("clock", "false"),
                  "capacitance": float(values.get("capacitance", "nan")), "arcs": arcs}


LIBRARY_ATTRIBUTES = [
    "comment", "delay_model", "simulation", "leakage_power_unit", "current_unit", "pulling_resistance_unit",
    "time_unit", "voltage_unit", "input_threshold_pct_rise", "input_threshold_pct_fall",
    "output_threshold_pct_rise", "output_threshold_pct_fall", "slew_lower_threshold_pct_rise",
    "slew_lower_threshold_pct_fall", "slew_upper_threshold_pct_rise", "slew_upper_threshold_pct_fall",
    "slew_derate_from_library", "nom_process", "nom_temperature", "nom_voltage"]


def read_liberty(path):
    library = Reader(path).library()
    header, found = split(path, library[3], LIBRARY_ATTRIBUTES, ["capacitive_load_unit", "library_features"],
                          ["lu_table_template", "type", "cell"], "the library")
    header["name"] = " ".join(library[2])
    if header.get("time_unit") != "1ns":
        raise LibertyError(f"{path} has time unit {header.get('time_unit')}, not 1ns")
    templates = {group[2][0]: group[3] for group in found["lu_table_template"]}
    types = {group[2][0]: group[3] for group in found["type"]}
    if len(found["cell"]) != 1:
        raise LibertyError(f"cannot parse {path}: {len(found['cell'])} cells, not one")
    cell = found["cell"][0]
    values, groups = split(path, cell[3], ["area", "is_macro_cell"], [], ["pin", "bus"], "the cell")
    pins, buses = {}, {}
    for group in groups["pin"]:
        read_pin(path, group, None, pins)
    for group in groups["bus"]:
        bus = group[2][0]
        attributes, members = split(path, group[3], ["bus_type", "direction", "capacitance"], [], ["pin"],
                                    f"bus {bus}")
        buses[bus] = attributes
        for member in members["pin"]:
            read_pin(path, member, bus, pins)
    view = {"header": header, "templates": templates, "types": types, "cell": cell[2][0],
            "area": float(values.get("area", "nan")), "macro": values.get("is_macro_cell"),
            "buses": buses, "pins": pins}
    view["clock_paths"] = clock_paths(view)
    return view


# COMPARISON
# A structural difference is anything that the chip's timing would read differently apart from a number: a
# file, pin, bus, arc or table that is missing or added, a direction, clock flag, unit, nominal condition,
# template or load index that changed. Delays, constraints, transitions and clock tree paths are compared
# point by point, and capacitances and the area are given as they are.
def compare_view(reference, other):
    structural, values = [], []
    for key in sorted(set(reference["header"]) | set(other["header"])):
        if reference["header"].get(key) != other["header"].get(key):
            structural.append(f"library {key}: {reference['header'].get(key)} -> {other['header'].get(key)}")
    for label, old, new in (("template", reference["templates"], other["templates"]),
                            ("type", reference["types"], other["types"]), ("bus", reference["buses"], other["buses"])):
        for name in sorted(set(old) | set(new)):
            if old.get(name) != new.get(name):
                change = "missing" if name not in new else "added" if name not in old else "differs"
                structural.append(f"{label} {name}: {change}")
    if (reference["cell"], reference["macro"]) != (other["cell"], other["macro"]):
        structural.append(f"cell {reference['cell']} -> {other['cell']}")
    if reference["area"] != other["area"]:
        values.append(("area", None, f"cell area {reference['area']:g} -> {other['area']:g} um2"))

    arcs = 0
    for name in sorted(set(reference["pins"]) | set(other["pins"])):
        if name not in other["pins"]:
            structural.append(f"pin {name}: missing")
            continue
        if name not in reference["pins"]:
            structural.append(f"pin {name}: added")
            continue
        old, new = reference["pins"][name], other["pins"][name]
        for key in ("bus", "direction", "clock"):
            if old[key] != new[key]:
                structural.append(f"pin {name}: {key} {old[key]} -> {new[key]}")
        if old["capacitance"] != new["capacitance"]:
            values.append(("capacitance", None, f"pin {name}: capacitance {old['capacitance']:.4f} -> "
                                                f"{new['capacitance']:.4f} pF"))
        for key in sorted(set(old["arcs"]) | set(new["arcs"])):
            label = f"{name} {key[1]}" + (f" from {key[0]}" if key[0] else "")
            if key not in new["arcs"]:
                structural.append(f"arc {label}: missing")
                continue
            if key not in old["arcs"]:
                structural.append(f"arc {label}: added")
                continue
            arcs += 1
            old_arc, new_arc = old["arcs"][key], new["arcs"][key]
            if old_arc["sense"] != new_arc["sense"]:
                structural.append(f"arc {label}: sense {old_arc['sense']} -> {new_arc['sense']}")
            for kind in TABLES:
                old_table, new_table = old_arc["tables"].get(kind), new_arc["tables"].get(kind)
                if old_table is None and new_table is None:
                    continue
                if old_table is None or new_table is None:
                    structural.append(f"arc {label}: {kind} {'missing' if new_table is None else 'added'}")
                    continue
                if (old_table["template"], old_table["index"]) != (new_table["template"], new_table["index"]):
                    structural.append(f"arc {label}: {kind} has another template or index")
                    continue
                points = zip(old_table["index"], old_table["values"], new_table["values"])
                load, before, after = max(points, key=lambda point: abs(point[2] - point[1]))
                if after != before:
                    where = f" at {load:g} pF" if load is not None else ""
                    values.append(("time", after - before,
                                   f"arc {label}: {kind}{where} {before:.5f} -> {after:.5f}", (name, key, kind)))
    return structural, values, arcs


# Rise and fall of each clock pin's earliest and latest clock tree path.
def clock_paths(view):
    paths = {}
    for name, pin in view["pins"].items():
        for (_, kind), arc in pin["arcs"].items():
            if kind.endswith("_clock_tree_path"):
                tables = arc["tables"]
                if set(tables) != {"cell_rise", "cell_fall"} or tables["cell_rise"]["index"] != [None]:
                    raise LibertyError(f"{kind} of {name} is not a rise and a fall value")
                paths[(name, kind[:3])] = (tables["cell_rise"]["values"][0], tables["cell_fall"]["values"][0])
    return paths


def main():
    parser = argparse.ArgumentParser(description="compare a block's Liberty views with released ones, arc by arc")
    parser.add_argument("reference", help="folder of the released views")
    parser.add_argument("views", help="folder of the views to compare")
    parser.add_argument("--design", default="rxfe4")
    parser.add_argument("--aim", type=float, default=0.10, help="flag a difference larger than this (ns)")
    parser.add_argument("--output", help="file for the same report, for the integration notes")
    args = parser.parse_args()

    report = []

    def say(line=""):
        print(line)
        report.append(line)

    say(f"{args.views} against {args.reference}, aim {args.aim:.2f} ns")
    summary, clock_rows = [], []
    structural_total = 0
    for mode in MODES:
        for corner in CORNERS:
            file = f"{args.design}_{mode}_{corner}.lib"
            views = []
            for folder in (args.reference, args.views):
                path = Path(folder) / file
                try:
                    views.append(read_liberty(path))
                except FileNotFoundError:
                    views.append(f"missing {path}")
                except OSError as error:
                    views.append(f"cannot read {path}: {error.strerror}")
                except LibertyError as error:
                    views.append(str(error))
            problems = [view for view in views if isinstance(view, str)]
            if problems:
                for problem in problems:
                    say(f"{mode} {corner} STRUCTURE {problem}")
                structural_total += len(problems)
                summary.append([mode, corner, "-", "-", "-", "-", "-", len(problems)])
                continue

            structural, differences, arcs = compare_view(*views)
            structural_total += len(structural)
            for line in structural:
                say(f"{mode} {corner} STRUCTURE {line}")
            timing = sorted((item for item in differences if item[0] == "time"), key=lambda item: -abs(item[1]))
            for item in timing:
                flag = f"  OVER {args.aim:.2f}" if abs(item[1]) > args.aim else ""
                say(f"{mode} {corner} {item[1]:+.5f} ns {item[2]}{flag}")
            for item in differences:
                if item[0] != "time":
                    say(f"{mode} {corner} {item[2]}")

            old_paths, new_paths = views[0]["clock_paths"], views[1]["clock_paths"]
            clock_worst = 0.0
            for (pin, kind), old_path in sorted(old_paths.items(), key=lambda item: (item[0][0], item[0][1] == "max")):
                new_path = new_paths.get((pin, kind))
                row = f"{mode:8} {corner:6} {pin:9} {kind:4} {old_path[0]:8.3f} {old_path[1]:8.3f}"
                if new_path is not None:
                    changes = [new - old for old, new in zip(old_path, new_path)]
                    clock_worst = max([clock_worst] + [abs(change) for change in changes])
                    row += f" {new_path[0]:8.3f} {new_path[1]:8.3f} {changes[0]:+8.3f} {changes[1]:+8.3f}"
                clock_rows.append(row)
            differing = {item[3][:2] for item in timing}
            over = {item[3][:2] for item in timing if abs(item[1]) > args.aim}
            largest = f"{abs(timing[0][1]):.3f}" if timing else "0.000"
            summary.append([mode, corner, arcs, len(differing), largest, len(over), f"{clock_worst:.3f}",
                            len(structural)])

    say()
    say("Clock tree path of each clock pin, released rise and fall, compared rise and fall, change (ns)")
    say(f"{'mode':8} {'corner':6} {'pin':9} {'path':4} " + " ".join(f"{cell:>8}" for cell in
        ["rise", "fall", "rise", "fall", "rise", "fall"]))
    for row in clock_rows:
        say(row)
    say()
    header = ["mode", "corner", "arcs", "differ", "largest", f"over {args.aim:.2f}", "clock tree", "structural"]
    say(" ".join(f"{cell:>10}" for cell in header))
    for row in summary:
        say(" ".join(f"{cell:>10}" for cell in row))
    over = sum(row[5] for row in summary if row[5] != "-")
    if structural_total:
        say(f"LIBERTY COMPARE FAIL: {structural_total} structural differences, {over} arcs over {args.aim:.2f} ns")
    else:
        say(f"LIBERTY COMPARE PASS: no structural difference, {over} arcs over {args.aim:.2f} ns")
    if args.output:
        Path(args.output).write_text("\n".join(report) + "\n")
    sys.exit(1 if structural_total else 0)


if __name__ == "__main__":
    main()
