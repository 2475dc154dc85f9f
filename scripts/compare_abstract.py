#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

NUMBER = r"-?\d+(?:\.\d+)?"
RECT = re.compile(rf"RECT\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*;")


class LefError(Exception):
    pass


# READER
# Only the statements that write_abstract_lef and finish_abstract.py write are known. Any other line stops the
# comparison, so that nothing in the abstract goes unread.
def read_abstract(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    abstract = {"header": {}, "pins": {}, "obstruction": []}
    context = ["top"]
    pin = pin_name = layer = None

    def bad(number, line, why="unknown statement"):
        raise LefError(f"cannot parse {path} line {number}: {why}: {line.strip()}")

    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        keyword, where = words[0], context[-1]
        if where == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";" and len(words) == 3:
                abstract["header"][keyword] = words[1]
            elif words == ["UNITS"]:
                context.append("units")
            elif keyword == "MACRO" and len(words) == 2:
                abstract["header"]["MACRO"] = words[1]
                context.append("macro")
            elif words == ["END", "LIBRARY"]:
                context.append("end")
            else:
                bad(number, line)
        elif where == "units":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4 and words[3] == ";":
                abstract["header"]["DATABASE MICRONS"] = words[2]
            elif words == ["END", "UNITS"]:
                context.pop()
            else:
                bad(number, line)
        elif where == "macro":
            if keyword in ("FOREIGN", "CLASS") and words[-1] == ";":
                abstract["header"][keyword] = " ".join(words[1:-1])
            elif keyword == "SIZE" and len(words) == 5 and words[2] == "BY" and words[4] == ";":
                abstract["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and len(words) == 2:
                if words[1] in abstract["pins"]:
                    bad(number, line, "pin given twice")
                pin_name = words[1]
                pin = {"shapes": [], "antenna": []}
                abstract["pins"][pin_name] = pin
                context.append("pin")
            elif words == ["OBS"]:
                layer = None
                context.append("obs")
            elif words == ["END", abstract["header"]["MACRO"]]:
                context.pop()
            else:
                bad(number, line)
        elif where == "pin":
            if keyword in ("DIRECTION", "USE") and len(words) == 3 and words[2] == ";":
                pin[keyword] = words[1]
            elif keyword == "ANTENNAMODEL" and len(words) == 3 and words[2] == ";":
                pin["antenna"].append(" ".join(words[:2]))
            elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and len(words) == 5 and words[2] == "LAYER":
                pin["antenna"].append(" ".join(words[:4]))
            elif words == ["PORT"]:
                layer = None
                context.append("port")
            elif words == ["END", pin_name]:
                context.pop()
            else:
                bad(number, line)
        elif where in ("port", "obs"):
            shapes = pin["shapes"] if where == "port" else abstract["obstruction"]
            if keyword == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif keyword == "RECT":
                rect = RECT.fullmatch(line.strip())
                if not rect or layer is None:
                    bad(number, line, "rectangle without a layer or not four numbers")
                shapes.append((layer, tuple(round(float(value) * 1000) for value in rect.groups())))
            elif words == ["END"]:
                context.pop()
            else:
                bad(number, line)
        else:
            bad(number, line, "text after END LIBRARY")
    if context != ["top", "end"]:
        raise LefError(f"cannot parse {path}: ends inside {context[-1]}")
    if "size" not in abstract or "MACRO" not in abstract["header"]:
        raise LefError(f"cannot parse {path}: no MACRO or SIZE")
    for name, pin in abstract["pins"].items():
        for keyword in ("DIRECTION", "USE"):
            if keyword not in pin:
                raise LefError(f"cannot parse {path}: pin {name} has no {keyword}")
    return abstract


# COMPARISON
def um(value):
    return f"{value / 1000:g}"


def rect_text(rect):
    return " ".join(um(value) for value in rect)


# Shapes that are in both stay unnamed. The rest are paired in order, so that a moved or resized rectangle is
# given with its shift and size, and any left over is named as missing or added.
def compare_shapes(label, reference, other):
    differences = []
    leftover_reference = sorted((Counter(reference) - Counter(other)).elements(), key=lambda shape: shape[1])
    leftover_other = sorted((Counter(other) - Counter(reference)).elements(), key=lambda shape: shape[1])
    for (layer, old), (new_layer, new) in zip(leftover_reference, leftover_other):
        if layer != new_layer:
            differences.append(f"{label}: layer {layer} -> {new_layer}")
        if old == new:
            continue
        shift_x = (new[0] + new[2] - old[0] - old[2]) / 2
        shift_y = (new[1] + new[3] - old[1] - old[3]) / 2
        differences.append(
            f"{label}: {new_layer} rect {rect_text(old)} -> {rect_text(new)}, centre moved by {um(shift_x)} "
            f"{um(shift_y)} um, {um(old[2] - old[0])} x {um(old[3] - old[1])} -> "
            f"{um(new[2] - new[0])} x {um(new[3] - new[1])} um")
    count = min(len(leftover_reference), len(leftover_other))
    differences += [f"{label}: {layer} rect {rect_text(rect)} missing" for layer, rect in leftover_reference[count:]]
    differences += [f"{label}: {layer} rect {rect_text(rect)} added" for layer, rect in leftover_other[count:]]
    return differences


def compare(reference, other):
    differences = []
    notes = []
    for keyword in sorted(set(reference["header"]) | set(other["header"])):
        old, new = reference["header"].get(keyword), other["header"].get(keyword)
        if old != new:
            differences.append(f"{keyword}: {old} -> {new}")
    if reference["size"] != other["size"]:
        differences.append("size: {:g} x {:g} -> {:g} x {:g} um".format(*reference["size"], *other["size"]))

    for name in sorted(set(reference["pins"]) | set(other["pins"])):
        if name not in other["pins"]:
            differences.append(f"pin {name}: missing")
            continue
        if name not in reference["pins"]:
            differences.append(f"pin {name}: added")
            continue
        old, new = reference["pins"][name], other["pins"][name]
        for keyword in ("DIRECTION", "USE"):
            if old[keyword] != new[keyword]:
                differences.append(f"pin {name}: {keyword.lower()} {old[keyword]} -> {new[keyword]}")
        differences += compare_shapes(f"pin {name}", old["shapes"], new["shapes"])
        if old["antenna"] != new["antenna"]:
            notes.append(f"pin {name}: antenna {'; '.join(old['antenna'])} -> {'; '.join(new['antenna'])}")

    differences += compare_shapes("obstruction", reference["obstruction"], other["obstruction"])
    return differences, notes


def main():
    parser = argparse.ArgumentParser(description="compare a block's LEF abstract with a released one")
    parser.add_argument("reference", help="released abstract")
    parser.add_argument("abstract", help="abstract to compare")
    args = parser.parse_args()
    try:
        reference = read_abstract(args.reference)
        other = read_abstract(args.abstract)
    except LefError as error:
        print(f"ERROR {error}")
        print("ABSTRACT COMPARE FAIL")
        sys.exit(1)

    differences, notes = compare(reference, other)
    supply = [name for name, pin in reference["pins"].items() if pin["USE"] in ("POWER", "GROUND")]
    print(f"{args.abstract} against {args.reference}")
    print(f"size {reference['size'][0]:g} x {reference['size'][1]:g} um, {len(reference['pins'])} pins "
          f"({', '.join(supply)} supply), "
          f"{sum(len(pin['shapes']) for pin in reference['pins'].values())} pin shapes, "
          f"{len(reference['obstruction'])} obstruction shapes")
    for line in differences:
        print(f"DIFF {line}")

    # Antenna areas follow the cells behind each port, which the variant may size differently, so they are
    # listed for the chip's antenna check and do not fail the comparison.
    for line in notes:
        print(f"note {line}")
    if differences:
        print(f"ABSTRACT COMPARE FAIL: {len(differences)} differences")
        sys.exit(1)
    print(f"ABSTRACT COMPARE PASS: no difference, {len(notes)} antenna notes")


if __name__ == "__main__":
    main()
