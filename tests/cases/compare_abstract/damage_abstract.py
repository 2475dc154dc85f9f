#!/usr/bin/env python3
import re
import sys

# A copy of an abstract with clk_core moved one TopMetal1 pitch (2.28 um) east, cfg_ack put on Metal3 and the
# VDD strap at x 1723.58 um narrowed from 2.2 to 1.8 um.
source, target = sys.argv[1:3]
text = open(source).read()


def edit_pin(text, name, change):
    pin = re.search(rf"  PIN {re.escape(name)}\n.*?  END {re.escape(name)}\n", text, re.S)
    if not pin:
        sys.exit(f"no pin {name} in {source}")
    block = change(pin.group(0))
    if block == pin.group(0):
        sys.exit(f"pin {name} of {source} is unchanged")
    return text[:pin.start()] + block + text[pin.end():]


def moved(rect):
    x1, y1, x2, y2 = (float(value) for value in rect.group(1).split())
    return f"RECT  {x1 + 2.28:g} {y1:g} {x2 + 2.28:g} {y2:g} ;"


text = edit_pin(text, "clk_core", lambda block: re.sub(r"RECT\s+([-\d. ]+?)\s*;", moved, block))
text = edit_pin(text, "cfg_ack", lambda block: re.sub(r"LAYER Metal2 ;\n(\s+RECT)", r"LAYER Metal3 ;\n\1", block))
text = edit_pin(text, "VDD",
                lambda block: block.replace("RECT  1723.58 11.12 1725.78 ", "RECT  1723.78 11.12 1725.58 "))
open(target, "w").write(text)
print(f"wrote {target}")
