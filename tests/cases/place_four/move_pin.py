#!/usr/bin/env python3
import re
import sys

# fft_data[0] moved 5 um into the block, off the east edge
source, target = sys.argv[1:3]
text = open(source).read()
pin = re.search(r"  PIN fft_data\[0\]\n.*?  END fft_data\[0\]\n", text, re.S)
if not pin:
    sys.exit(f"no pin fft_data[0] in {source}")


def moved(rect):
    x1, y1, x2, y2 = (float(value) for value in rect.group(1).split())
    return f"RECT  {x1 - 5:g} {y1:g} {x2 - 5:g} {y2:g} ;"


block = re.sub(r"RECT\s+([-\d. ]+?)\s*;", moved, pin.group(0))
open(target, "w").write(text[:pin.start()] + block + text[pin.end():])
print(f"wrote {target}")
