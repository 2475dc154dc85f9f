"""Fit the wire estimate's layer, via and wire values to the extraction of a routed database."""
import argparse
import re
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
ROUTING_INDEX = {2: "Metal2", 3: "Metal3", 4: "Metal4", 5: "Metal5", 6: "TopMetal1"}
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def fail(message):
    sys.exit(f"fit_layer_rc: {message}")


def plain(name):
    return name.replace("\\", "")


# ROUTED LENGTHS
def read_routed(path):
    nets = {}
    with open(path) as file:
        header = file.readline().split()
        columns = [header.index(f"{layer}_wl") for layer in LAYERS]
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] != "drt:" or len(fields) != len(header):
                fail(f"{path}: unparsed line: {line.strip()}")
            nets[plain(fields[1])] = {
                "pins": int(fields[3]),
                "vias": int(fields[4]),
                "lengths": [float(fields[column]) for column in columns],
                "metal1": float(fields[header.index("Metal1_wl")]),
            }
    if not nets:
        fail(f"{path}: no nets")
    return nets


# ESTIMATED LENGTHS
# Wires between gcell centres, the wire from each pin to its gcell centre, and vias. The log must come from a
# run with one corner, so that every net is listed once.
def read_estimate(path):
    net_line = re.compile(r"^\[DEBUG EST-est_rc\] net (\S+)$")
    wire_line = re.compile(r"^\[DEBUG EST-est_rc\] \S+ -> \S+ ([\d.]+)u layer=(\d+) r=\S+ c=\S+$")
    pin_line = re.compile(r"^\[DEBUG EST-est_rc\] \S+ -> .* \(\S+, \S+\) ([\d.]+)u layer=(\d+) r=\S+ via_res=\S+ c=\S+$")
    via_line = re.compile(r"^\[DEBUG EST-est_rc\] \S+ -> \S+ via \d+-\d+ r=\S+$")
    repeat_line = re.compile(r"^\[DEBUG EST-est_rc\] pin .* -> to grid ")
    nets = {}
    current = None
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if not line.startswith("[DEBUG EST-est_rc]"):
                continue
            match = net_line.match(line)
            if match:
                name = plain(match.group(1))
                if name in nets:
                    fail(f"{path}: net {name} listed twice, the estimate must run with one corner")
                current = nets[name] = {"wires": [0.0] * len(LAYERS), "pin_wires": [0.0] * len(LAYERS)}
                continue
            if current is None:
                fail(f"{path}: wire before the first net: {line}")
            match = pin_line.match(line)
            kind = "pin_wires"
            if not match:
                match = wire_line.match(line)
                kind = "wires"
            if match:
                layer = ROUTING_INDEX.get(int(match.group(2)))
                if layer:
                    current[kind][LAYERS.index(layer)] += float(match.group(1))
                continue
            if via_line.match(line) or repeat_line.match(line):
                continue
            fail(f"{path}: unparsed line: {line}")
    if not nets:
        fail(f"{path}: no estimated nets")
    return nets


# EXTRACTION
# Total capacitance and the sum of the resistors of each net, in pF and ohms.
def read_spef(path):
    names = {}
    nets = {}
    section = None
    cap_unit = None
    current = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "*C_UNIT":
                scale = {"PF": 1.0, "FF": 1e-3}.get(fields[2])
                if scale is None:
                    fail(f"{path}: capacitance unit {fields[2]}")
                cap_unit = float(fields[1]) * scale
            elif fields[0] == "*R_UNIT" and (fields[1] != "1" or fields[2] != "OHM"):
                fail(f"{path}: resistance unit {' '.join(fields[1:])}")
            elif fields[0] == "*NAME_MAP":
                section = "names"
            elif fields[0] == "*D_NET":
                current = nets.setdefault(plain(names.get(fields[1], fields[1])), {"cap": float(fields[2]), "res": 0.0})
                section = None
            elif fields[0] == "*RES":
                section = "res"
            elif fields[0] == "*END":
                section = None
            elif section == "names" and len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = fields[1]
            elif section == "res":
                if len(fields) != 4 or current is None:
                    fail(f"{path}: unparsed resistor: {line.strip()}")
                current["res"] += float(fields[3])
    if cap_unit is None or not nets:
        fail(f"{path}: no capacitance unit or no nets")
    for net in nets.values():
        net["cap"] *= cap_unit
    return nets


def read_platform(path):
    values = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            match = re.match(r"^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", line)
            if match:
                values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not {"Metal1", "signal", "clock"} <= values.keys():
        fail(f"{path}: no Metal1 or wire values")
    return values


# The extraction's own via table in the flow's load script, in ohms a cut.
def read_via_table(path):
    with open(path) as file:
        match = re.search(r"set via_ohms \{([^}]*)\}", file.read())
    if not match:
        fail(f"{path}: no via table")
    words = match.group(1).split()
    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}


def least_squares(matrix, target, weights=None):
    if weights is None:
        weights = np.ones(len(target))
    solution, *_ = np.linalg.lstsq(matrix * weights[:, None], target * weights, rcond=None)
    return solution


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--load", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    routed = read_routed(args.routed)
    estimate = read_estimate(args.estimate)
    extracted = read_spef(args.spef)
    platform = read_platform(args.platform)
    via_table = read_via_table(args.load)

    names = sorted(name for name in routed if name in extracted and name in estimate and extracted[name]["cap"] > 0)
    if len(names) < 0.9 * len(extracted):
        fail(f"only {len(names)} of {len(extracted)} extracted nets found in both wire lists")
    if any(routed[name]["metal1"] > 0 for name in names):
        fail("routed Metal1 wire found, which the fit does not cover")
    lengths = np.array([routed[name]["lengths"] for name in names])
    vias = np.array([routed[name]["vias"] for name in names], dtype=float)
    estimated = np.array([[a + b for a, b in zip(estimate[name]["wires"], estimate[name]["pin_wires"])] for name in names])
    cap = np.array([extracted[name]["cap"] for name in names]) * 1e3
    res = np.array([extracted[name]["res"] for name in names])

    # RESISTANCE
    # Per layer and one value for every via, over the routed wires. TopMetal1 carries too little of the total for
    # a fit, so it takes the kit's sheet resistance over its minimum width.
    top = LAYERS.index("TopMetal1")
    lower = [i for i in range(len(LAYERS)) if i != top]
    top_ohms = 0.021 / 1.64
    solution = least_squares(np.c_[lengths[:, lower], vias], res - top_ohms * lengths[:, top])
    ohms = np.zeros(len(LAYERS))
    ohms[lower] = solution[:-1]
    ohms[top] = top_ohms
    via_ohms = solution[-1]

    # CAPACITANCE
    # Per layer over the routed wires. The estimate draws a wire on Metal2 from every pin to the centre of its
    # gcell, about 3.7 um a pin, which doubles the Metal2 length of short nets. Metal2 is therefore fitted again
    # on the estimate's own lengths, with the other layers held, weighted towards short nets.
    femtofarads = least_squares(lengths, cap)
    metal2 = LAYERS.index("Metal2")
    others = estimated @ np.where(np.arange(len(LAYERS)) == metal2, 0.0, femtofarads)
    weights = 1 / cap
    metal2_estimate = np.sum(weights * estimated[:, metal2] * (cap - others)) / np.sum(weights * estimated[:, metal2] ** 2)
    estimate_femtofarads = femtofarads.copy()
    estimate_femtofarads[metal2] = metal2_estimate

    # FILE
    # No wire is routed on Metal1, so it keeps the platform's values. The placement estimate keeps the platform's
    # wire values too: fitted to the routed wires they read 0.24 ns more setup slack on the clock tree stage's
    # database than extraction after routing, because the placement's Steiner trees are shorter than the routes.
    def ratio(values, selection):
        return (estimated[selection] @ values).sum() / cap[selection].sum()
    every = np.ones(len(names), dtype=bool)
    short = lengths.sum(axis=1) < 20
    sources = f"routes of droute.odb, estimate on route.odb, {args.spef.split('/')[-1]}"
    lines = [
        f"# Generated by scripts/fit_layer_rc.py from run {args.run} ({sources}); do not edit.",
        f"# {len(names)} nets. Estimated over extracted capacitance {ratio(estimate_femtofarads, every):.3f},"
        f" on nets under 20 um {ratio(estimate_femtofarads, short):.3f}. Metal2 on the routed wires alone"
        f" {femtofarads[metal2] * 1e-3:.4e} pF/um. Vias {via_ohms:.2f} ohm a cut, extraction {via_table['Via1']:.2f}.",
        f"set_layer_rc -layer Metal1 -resistance {platform['Metal1'][0]:.5e} -capacitance {platform['Metal1'][1]:.5e}",
    ]
    for i, layer in enumerate(LAYERS):
        lines.append(f"set_layer_rc -layer {layer} -resistance {ohms[i] * 1e-3:.5e} -capacitance {estimate_femtofarads[i] * 1e-3:.5e}")
    for kind in ("signal", "clock"):
        lines.append(f"set_wire_rc -{kind} -resistance {platform[kind][0]:.5e} -capacitance {platform[kind][1]:.5e}")
    for cut in CUTS:
        value = via_ohms if cut.startswith("Via") else via_table[cut]
        lines.append(f"set_layer_rc -via {cut} -resistance {value * 1e-3:.5e}")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
