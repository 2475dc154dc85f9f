#!/usr/bin/env python3
import re
import shutil
import sys
from pathlib import Path

# Copies of a block's nine Liberty views with one damage case applied.
#   timing     clk_core's latest clock tree path in func at the slow corner 0.163 ns earlier, over the aim, and
#              the clock-to-output of fft_data[0] there 0.040 ns later at every load, under it
#   structure  pin cfg_irq removed from func at the typical corner, the shift view at the fast corner missing
#              and the capture view at the fast corner cut short
source, target, case = sys.argv[1], Path(sys.argv[2]), sys.argv[3]
design = "rxfe4"
if target.exists():
    shutil.rmtree(target)
target.mkdir(parents=True)
for mode in ["func", "shift", "capture"]:
    for corner in ["slow", "fast", "typ"]:
        shutil.copy(Path(source) / f"{design}_{mode}_{corner}.lib", target)


def edit(file, pattern, change):
    path = target / file
    text = path.read_text()
    found = re.search(pattern, text, re.S)
    if not found:
        sys.exit(f"{pattern} not found in {path}")
    path.write_text(text[:found.start()] + change(found.group(0)) + text[found.end():])


# Every value of the last table in the block moved by the amount.
def shifted(block, amount):
    values = list(re.finditer(r'values\("([^"]+)"\)', block))[-1]
    numbers = ",".join(f"{float(value) + amount:.5f}" for value in values.group(1).split(","))
    return block[:values.start(1)] + numbers + block[values.end(1):]


if case == "timing":
    edit(f"{design}_func_slow.lib",
         r'pin\("clk_core"\) \{.*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("[^"]+"\)',
         lambda block: shifted(block, -0.163))
    edit(f"{design}_func_slow.lib",
         r'pin\("fft_data\[0\]"\) \{.*?rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\("[^"]*"\);\s*values\("[^"]+"\)',
         lambda block: shifted(block, 0.040))
elif case == "structure":
    edit(f"{design}_func_typ.lib", r'    pin\("cfg_irq"\) \{.*?\n    \}\n', lambda block: "")
    (target / f"{design}_shift_fast.lib").unlink()
    path = target / f"{design}_capture_fast.lib"
    path.write_text(path.read_text()[:60000])
else:
    sys.exit(f"unknown case {case}")
print(f"wrote {target} ({case})")
