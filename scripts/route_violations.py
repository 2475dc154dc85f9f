#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

START = re.compile(r"\[INFO DRT-0195\] Start (\d+)(?:st|nd|rd|th) .*iteration\.$")
SKIP = re.compile(r"\[INFO DRT-0200\] Skipping iteration (\d+)$")
COUNT = re.compile(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)\.$")
TYPE = re.compile(r"violation type: (.+)$")
SOURCES = re.compile(r"\tsrcs:( .*)?$")
BOX = re.compile(r"\tbbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) on Layer (\S+)$")


def fail(text):
    print(f"ERROR {text}")
    print("ROUTE VIOLATIONS FAIL")
    sys.exit(1)


def parse_area(text):
    name, _, box = text.partition("=")
    try:
        x1, y1, x2, y2 = (float(value) for value in box.split(","))
    except ValueError:
        fail(f"area {text!r} is not NAME=x1,y1,x2,y2 in um")
    if not name or x1 >= x2 or y1 >= y2:
        fail(f"area {text!r} is empty")
    return name, (x1, y1, x2, y2)


# Violation count of every iteration that ran, in order, from the router's log.
def iterations(log):
    if not log.is_file():
        fail(f"missing log {log}")
    counts = {}
    current = None
    for line in log.read_text().splitlines():
        line = line.strip()
        if match := START.match(line):
            current = int(match.group(1))
        elif match := COUNT.match(line):
            if current is None:
                fail(f"{log}: violation count outside an iteration")
            counts[current] = int(match.group(1))
            current = None
    if current is not None:
        fail(f"{log}: iteration {current} has no violation count, so the run did not finish")
    if 0 not in counts:
        fail(f"{log}: no detailed routing iteration 0")
    return counts


# Each violation is three lines: type, sources and box with layer.
def violations(report):
    if not report.is_file():
        fail(f"missing report {report}")
    lines = report.read_text().splitlines()
    found = []
    index = 0
    while index < len(lines):
        if not lines[index].strip():
            index += 1
            continue
        group = lines[index:index + 3]
        kind = TYPE.match(group[0])
        box = BOX.match(group[2]) if len(group) == 3 else None
        if not kind or len(group) < 3 or not SOURCES.match(group[1]) or not box:
            fail(f"{report}:{index + 1}: unparsed violation {' | '.join(group)!r}")
        x1, y1, x2, y2 = (float(value) for value in box.groups()[:4])
        found.append((kind.group(1), box.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
        index += 3
    return found


def area_of(x, y, areas):
    for name, (x1, y1, x2, y2) in areas:
        if x1 <= x <= x2 and y1 <= y <= y2:
            return name
    return "rest"


def main():
    parser = argparse.ArgumentParser(description="Detailed routing violations per iteration, by area")
    parser.add_argument("log", type=Path, help="detailed routing log")
    parser.add_argument("report", type=Path, help="the -output_drc file; iteration N is REPORT-N.rpt")
    parser.add_argument("--area", action="append", default=[], metavar="NAME=x1,y1,x2,y2",
                        help="area in um; a violation counts in the first area that holds its centre")
    parser.add_argument("--detail", action="store_true", help="add a line per area with layer and type")
    arguments = parser.parse_args()

    areas = [parse_area(text) for text in arguments.area]
    columns = [name for name, _ in areas] + ["rest"]
    if len(set(columns)) != len(columns):
        fail("area names repeat or use 'rest'")
    counts = iterations(arguments.log)

    # Reports left from a longer run in the same folder would be read as this run's.
    pattern = re.compile(re.escape(arguments.report.name) + r"-(\d+)\.rpt$")
    written = [int(match.group(1)) for path in arguments.report.parent.glob(f"{arguments.report.name}-*.rpt")
               if (match := pattern.match(path.name))]
    stale = sorted(iteration for iteration in written if iteration not in counts)
    if stale:
        fail(f"reports of iterations {stale} are not in {arguments.log}")

    # The router writes no report for iteration 0, so its total comes from the log alone.
    print(f"{'iteration':>9} {'total':>7} " + " ".join(f"{name:>8}" for name in columns))
    print(f"{0:>9} {counts[0]:>7} " + " ".join(f"{'':>8}" for _ in columns) + "  (no report)")
    reports = [(iteration, Path(f"{arguments.report}-{iteration}.rpt")) for iteration in counts if iteration > 0]
    reports.append(("final", arguments.report))
    for iteration, report in reports:
        found = violations(report)
        expected = counts[max(counts)] if iteration == "final" else counts[iteration]
        if len(found) != expected:
            fail(f"{report} holds {len(found)} violations, the log {expected}")
        where = Counter()
        detail = {name: Counter() for name in columns}
        for kind, layer, x, y in found:
            name = area_of(x, y, areas)
            where[name] += 1
            detail[name][f"{layer} {kind}"] += 1
        print(f"{iteration:>9} {len(found):>7} " + " ".join(f"{where[name]:>8}" for name in columns))
        if arguments.detail:
            for name in columns:
                if detail[name]:
                    items = ", ".join(f"{key} {value}" for key, value in sorted(detail[name].items()))
                    print(f"{'':>18}{name}: {items}")


if __name__ == "__main__":
    main()
