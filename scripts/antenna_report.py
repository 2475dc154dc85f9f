#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

# RULES
# The cumulative ratio that each rule of the kit's antenna deck judges, by the layer in its name. Rules
# without a ratio (Ant.a, Ant.c, Ant.g to Ant.i) fail on any item.
METAL_RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_RATIOS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
              "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
RATIO_OF = {**{f"Ant.{rule}_{layer}": ratio for rule in "be" for layer, ratio in METAL_RATIOS.items()},
            **{f"Ant.{rule}_{layer}": ratio for rule in "df" for layer, ratio in VIA_RATIOS.items()}}
RULES = ["Ant.a", "Ant.c", *RATIO_OF, "Ant.g", "Ant.h", "Ant.i"]


def fail(message):
    print(f"ERROR {message}")
    print("ANTENNA STRICT FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="antenna ratios of a KLayout antenna report")
    parser.add_argument("report")
    parser.add_argument("--top", help="top cell that the report must name")
    parser.add_argument("--stand", type=float, default=1.0, help="a ratio up to this times its limit may stand")
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot parse {args.report}: {error}")
    top = root.findtext("top-cell")
    if args.top and top != args.top:
        fail(f"{args.report} is for top cell {top}, not {args.top}")

    # LIMITS
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name", "").strip("'")
        limit = re.search(r"= ([\d.]+)\.$", category.findtext("description", ""))
        limits[name] = float(limit.group(1)) if limit else None
    missing = [rule for rule in RULES if rule not in limits]
    if missing:
        fail(f"{args.report} lacks {len(missing)} rules, the deck did not finish: {' '.join(missing[:6])}")
    for rule in RATIO_OF:
        if limits[rule] is None:
            fail(f"no limit in the description of {rule}")

    # ITEMS
    counts = Counter()
    errors = []
    standing = []
    worst = (0.0, None, None)
    items = root.find("items")
    if items is None:
        fail(f"{args.report} has no items section")
    for item in items.iter("item"):
        rule = item.findtext("category", "").strip("'")
        if rule not in limits:
            fail(f"item of unknown rule {rule}")
        counts[rule] += 1
        values = {}
        shape = None
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif re.match(r"(polygon|box): ", text):
                shape = text.split(": ", 1)[1]
            else:
                fail(f"unparsed value of {rule}: {text}")
        if rule not in RATIO_OF:
            errors.append(f"{rule} at {shape}")
            continue
        if RATIO_OF[rule] not in values:
            fail(f"{rule} item at {shape} has no {RATIO_OF[rule]}")
        ratio = values[RATIO_OF[rule]]
        allowed = limits[rule] * args.stand
        if ratio > worst[0]:
            worst = (ratio, rule, shape)
        if ratio > allowed:
            errors.append(f"{rule} ratio {ratio:.1f} over {allowed:g} (limit {limits[rule]:g}) at gate {shape}")
        else:
            standing.append(f"{rule} ratio {ratio:.1f} (limit {limits[rule]:g}) at gate {shape}")

    # SUMMARY
    print(f"{args.report}: top cell {top}, {len(RULES)} rules, {sum(counts.values())} items")
    for rule in RULES:
        if counts[rule]:
            print(f"  {rule}: {counts[rule]}")
    if worst[1]:
        print(f"worst ratio {worst[0]:.1f} ({worst[1]}, limit {limits[worst[1]]:g}) at gate {worst[2]}")
    else:
        print("worst ratio: no item")
    for line in standing:
        print(f"stands {line}")
    for line in errors:
        print(f"ERROR {line}")
    print("ANTENNA STRICT FAIL" if errors else "ANTENNA STRICT PASS")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
