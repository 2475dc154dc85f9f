#!/usr/bin/env python3
import re
import sys

# One pin moved in x, by default fft_data[0] 5 um into the block, off the east edge, and optionally put on
# another layer.
source, target = sys.argv[1:3]
name = sys.argv[3] if len(sys.argv) > 3 else "fft_data[0]"
shift = float(sys.argv[4]) if len(sys.argv) > 4 else -5.0
layer = sys.argv[5] if len(sys.argv) > 5 else None
text = open(source).read()
pin = re.search(rf"  PIN {re.escape(name)}\n.*?  END {re.escape(name)}\n", text, re.S)
if not pin:
    sys.exit(f"no pin {name} in {source}")


def moved(rect):
    x1, y1, x2, y2 = (float(value) for value in rect.group(1).split())
    return f"RECT  {x1 + shift:g} {y1:g} {x2 + shift:g} {y2:g} ;"


block = re.sub(r"RECT\s+([-\d. ]+?)\s*;", moved, pin.group(0))
if layer:
    block = re.sub(r"LAYER \S+ ;", f"LAYER {layer} ;", block)
open(target, "w").write(text[:pin.start()] + block + text[pin.end():])
print(f"wrote {target}")
