#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

OUTPUTS = {"core_occ_out": "u_occ_core.u_out_mux", "adc_occ_out": "u_occ_adc.u_out_mux"}
OUTPUT_PIN = "X"


class CutError(Exception):
    pass


# CELL PIN DIRECTIONS
def pin_directions(models):
    directions = {}
    for model in models:
        text = Path(model).read_text()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S):
            pins = {}
            for kind, names in re.findall(r"^\s*(input|output|inout)\b(?:\s*\[[^\]]*\])?\s*([^;]*);",
                                          match.group(3), re.M):
                for name in names.split(","):
                    pins[name.strip()] = kind
            directions[match.group(1)] = pins
    return directions


# NETLIST
def net_key(expression):
    return re.sub(r"\s+", "", expression)


def strip_escape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    modules = re.findall(r"^module\s", text, re.M)
    if len(modules) != 1:
        raise CutError(f"{path} must hold one flat module, it holds {len(modules)}")
    head, body = text.split(";", 1)
    top = re.match(r"\s*module\s+(\S+)\s*\(", head).group(1)
    body = body.rsplit("endmodule", 1)[0]

    ports = {}
    port_lines = []
    wires = {}
    instances = {}
    # Escaped names end at white space and may hold any other character, so statements are
    # split on semicolons outside them.
    for statement in re.findall(r"(?:\\\S+\s|[^;\\])+;", body):
        words = statement.split(None, 1)
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\w+)\s*;", statement)
            name = strip_escape(match.group(5))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = match.group(1)
            else:
                ports[name] = match.group(1)
            port_lines.append(statement.strip())
        elif words[0] == "wire":
            match = re.match(r"\s*wire\s*(\[[^\]]*\])?\s*(\\\S+|\w+)\s*;", statement)
            if match.group(1):
                raise CutError(f"bus wire in {path}: {statement.strip()}")
            wires[net_key(match.group(2))] = statement.strip()
        elif words[0] == "assign":
            raise CutError(f"{path} has an assignment, which the cut does not follow: {statement.strip()}")
        else:
            match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;", statement, re.S)
            if not match:
                raise CutError(f"cannot read statement in {path}: {statement.strip()[:120]}")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", match.group(3)):
                if expression.strip():
                    pins[pin] = expression.strip()
            instances[strip_escape(match.group(2))] = (match.group(1), pins, statement.strip())
    return top, ports, port_lines, wires, instances


# FAN-IN CONE
def cut(netlist, models, target):
    top, ports, port_lines, wires, instances = read_netlist(netlist)
    directions = pin_directions(models)
    drivers = {}
    for name, (cell, pins, _) in instances.items():
        if cell not in directions:
            raise CutError(f"no model for cell {cell} of {name}")
        for pin, expression in pins.items():
            kind = directions[cell].get(pin)
            if kind is None:
                raise CutError(f"cell {cell} has no pin {pin} ({name})")
            if kind != "input":
                if "{" in expression:
                    continue
                key = net_key(expression)
                if key in drivers:
                    raise CutError(f"net {key} has two drivers, {drivers[key][0]} and {name}")
                drivers[key] = (name, pin)

    kept = set()
    reached_ports = set()
    outputs = {}
    pending = []
    for port, instance in OUTPUTS.items():
        if instance not in instances:
            raise CutError(f"{netlist} has no instance {instance}")
        outputs[port] = instances[instance][1][OUTPUT_PIN]
        pending.append(net_key(outputs[port]))
    seen = set(pending)
    while pending:
        net = pending.pop()
        bare = strip_escape(net)
        if re.fullmatch(r"\d+'[bh][01]", net):
            continue
        if ports.get(bare) == "input":
            reached_ports.add(bare)
            continue
        if net not in drivers:
            raise CutError(f"net {net} in the fan-in of the OCC outputs has no driver")
        name, _ = drivers[net]
        if name in kept:
            continue
        kept.add(name)
        cell, pins, _ = instances[name]
        for pin, expression in pins.items():
            if directions[cell][pin] == "output":
                continue
            if "{" in expression:
                raise CutError(f"concatenation on input {pin} of {name} in the cone")
            key = net_key(expression)
            if key not in seen:
                seen.add(key)
                pending.append(key)

    # CUT MODULE
    # Every port of the block is kept, so the bench binds to the cut exactly as to the full netlist.
    # Inputs outside the cone stay unconnected and outputs stay undriven.
    names = [line.split()[-1].rstrip(";") for line in port_lines]
    used = set()
    for name in kept:
        used.update(net_key(expression) for expression in instances[name][1].values())
    lines = [f"module {top} ({', '.join(names + list(OUTPUTS))});"]
    lines += [f" {line}" for line in port_lines]
    lines += [f" output {port};" for port in OUTPUTS]
    lines += [f" {wires[key]}" for key in sorted(used) if key in wires]
    lines.append("")
    lines += [f" {instances[name][2]}" for name in sorted(kept)]
    lines.append("")
    lines += [f" assign {port} = {net};" for port, net in outputs.items()]
    lines.append("endmodule")
    Path(target).write_text("\n".join(lines) + "\n")
    return kept, reached_ports, {name: instances[name][0] for name in kept}


# DELAYS OF THE KEPT INSTANCES
def sdf_name(raw):
    return re.sub(r"\\(.)", r"\1", raw)


def split_pin(raw):
    # The pin follows the last divider that is not escaped.
    match = re.fullmatch(r"((?:\\.|[^\\])*)\.([^.\\]+)", raw)
    if not match:
        return None, raw
    return sdf_name(match.group(1)), match.group(2)


def restrict_sdf(source, target, kept):
    text = Path(source).read_text()
    if not re.search(r"\(DIVIDER \.\)", text):
        raise CutError(f"{source} must use the divider '.'")
    blocks = re.split(r"\n \(CELL\n", text)
    header, cells = blocks[0], blocks[1:]
    if not cells:
        raise CutError(f"{source} has no CELL entries")
    last = cells[-1].rstrip()
    if not last.endswith(")"):
        raise CutError(f"{source} ends early")
    cells[-1], tail = last[:-1], ")\n"

    output = [header.rstrip()]
    interconnects = 0
    annotated = set()
    for block in cells:
        block = block.rstrip()
        instance = re.search(r"\(INSTANCE\s*([^)]*)\)", block).group(1).strip()
        if not instance:
            lines = []
            for line in block.splitlines():
                match = re.match(r"\s*\(INTERCONNECT\s+(\S+)\s+(\S+)", line)
                if match:
                    owner, _ = split_pin(match.group(2))
                    if owner not in kept:
                        continue
                    interconnects += 1
                lines.append(line)
            output.append("\n".join(lines))
        elif sdf_name(instance) in kept:
            annotated.add(sdf_name(instance))
            # Icarus rejects the single ampersand that OpenSTA writes in some conditions, so it is
            # doubled. Both operands are single bits, so the condition is the same.
            output.append(re.sub(r"\(COND [^\n]*", lambda match: match.group(0).replace(" & ", " && "), block))
    missing = kept - annotated
    Path(target).write_text("\n (CELL\n".join(output) + "\n" + tail)
    return interconnects, len(annotated), missing


def main():
    parser = argparse.ArgumentParser(description="cut the fan-in cone of both OCC outputs from a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("--sdf")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        kept, reached, cells = cut(args.netlist, args.models, out / "occ_cut.v")
        print(f"cone: {len(kept)} cells, ports {' '.join(sorted(reached))}")
        if args.sdf:
            interconnects, annotated, missing = restrict_sdf(args.sdf, out / "occ_cut.sdf", kept)
            print(f"delays: {annotated} cells, {interconnects} interconnects")
    except CutError as error:
        print(f"ERROR {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
