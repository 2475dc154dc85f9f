#!/usr/bin/env python3
import json
import sys
from pathlib import Path

fault, folder = sys.argv[1], Path(sys.argv[2])
table = folder / "power/instances.tsv"

# FAULTS
if fault == "missing":
    table.unlink()
elif fault == "unparsed":
    lines = table.read_text().splitlines()
    lines[1000] = lines[1000].replace("\t", " ", 1)
    table.write_text("\n".join(lines) + "\n")
elif fault == "total":
    report = json.loads((folder / "report.json").read_text())
    report["figures"]["power_mw"] += 0.5
    (folder / "report.json").write_text(json.dumps(report, indent=1))
elif fault == "dropped":
    lines = [line for line in table.read_text().splitlines() if not line.startswith("u_search.u_hist.u_ram\t")]
    table.write_text("\n".join(lines) + "\n")
else:
    sys.exit(f"unknown fault {fault}")
