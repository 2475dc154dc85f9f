import argparse
import sys

import odb

from compare_def import HELD_LAYERS, CheckError
from def_wiring import Technology, Wiring, check_tree, entry_lines, entry_statements
from splice_def import SpliceError, net_entries, read_lines, section

ROUTE_LAYERS = ["Metal2", "Metal3", "Metal4"]


def read_keep_list(path):
    pairs = []
    with open(path) as file:
        for line in file:
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) > 2:
                raise CheckError(f"{path}: {line.strip()!r}: a net and at most one replacement")
            pairs.append((words[0], words[-1]))
    if not pairs:
        raise CheckError(f"{path}: no nets listed")
    return pairs


def pin_boxes(net):
    pins = {}
    for iterm in net.getITerms():
        owner = f"{iterm.getInst().getName()} {iterm.getMTerm().getName()}"
        pins[owner] = [(layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                       for layer, box in iterm.getGeometries()]
    for bterm in net.getBTerms():
        boxes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
        pins[f"PIN {bterm.getName()}"] = boxes
    return pins


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def keep(source, target, statements, pins, technology, widths, held, terminal_layers=ROUTE_LAYERS):
    wiring = Wiring(statements, technology)
    live = set(wiring.nodes())
    on_pin = {i for i in live if wiring.on_pin(i, pins)}
    is_held = {i for i in live if technology.layers(wiring.statements[i]) & held}

    # PRUNING
    # A via down to a pin that left the net goes first, even where the wire runs through it: the pin may be
    # on another net now. Then ends that reach no pin, and vias with nothing on one side, go one after the
    # other, until a pin or a held shape.
    lowest = technology.routing[0]
    for i in sorted(live):
        if i not in on_pin and i not in is_held and any(layer == lowest for layer, _ in wiring.pieces[i]):
            live.discard(i)
    changed = True
    while changed:
        changed = False
        for i in sorted(live):
            if i not in on_pin and i not in is_held and \
                    (wiring.degree(i, live) <= 1 or wiring.open_via(i, live, pins)):
                live.discard(i)
                changed = True
    groups = wiring.pieces_of(live)
    if len(groups) != 1:
        raise CheckError(f"{target}: kept wiring of {source} in {len(groups)} pieces")

    reached = sorted({owner for i in live for owner in wiring.on_pin(i, pins)})
    new_pins = sorted(set(pins) - set(reached))
    dangling = sorted(i for i in live if i in is_held and i not in on_pin and
                      (wiring.degree(i, live) <= 1 or wiring.open_via(i, live, pins)))
    result = {"source": source, "target": target, "reached": reached, "new": new_pins, "terminal": None,
              "dangling": [wiring.statements[i].text for i in dangling],
              "release": len(statements), "held": sum(1 for i in is_held),
              "pruned": [wiring.statements[i].text for i in sorted(set(wiring.nodes()) - live)]}
    kept = sorted(live | set(wiring.patches_on(live)))
    lost = [wiring.statements[i].text for i in range(len(statements))
            if i not in kept and technology.layers(wiring.statements[i]) & held]
    if lost:
        raise CheckError(f"{target}: held shapes of {source} would go: {lost[0]}")
    result["statements"] = [wiring.statements[i].text for i in kept]

    # TERMINAL
    # A held end left open must be where the new wiring joins, or it stays a stub.
    if len(dangling) > 1:
        raise CheckError(f"{target}: {len(dangling)} held ends of {source} reach no pin")
    if dangling and not new_pins:
        raise CheckError(f"{target}: held end {wiring.statements[dangling[0]].text} reaches no pin")
    if not new_pins:
        return result
    new_points = [centre(box) for owner in new_pins for _, box in pins[owner]]
    target_point = (sum(x for x, _ in new_points) / len(new_points), sum(y for _, y in new_points) / len(new_points))
    candidates = dangling if dangling else sorted(live)
    best = None
    for i in candidates:
        for layer, box in wiring.pieces[i]:
            if layer not in terminal_layers:
                continue
            # Only the ends of a wire are sure to be on the tracks.
            for x, y in ((box[0], box[1]), (box[2], box[3])):
                cost = abs(x - target_point[0]) + abs(y - target_point[1])
                if best is None or cost < best[0]:
                    best = (cost, layer, int(x), int(y))
    if best is None:
        raise CheckError(f"{target}: no kept {'/'.join(terminal_layers)} shape to join the new pins to")
    _, layer, x, y = best
    half = widths[layer] // 2
    result["terminal"] = (layer, (x - half, y - half, x + half, y + half))
    result["distance"] = min(abs(x - px) + abs(y - py) for px, py in new_points)
    return result


def main():
    parser = argparse.ArgumentParser(description="Keep the release wiring of touched nets that reaches their pins.")
    parser.add_argument("--release", required=True, help="release DEF with the wiring to keep")
    parser.add_argument("--patched", required=True, help="patched DEF")
    parser.add_argument("--odb", required=True, help="patched database, for the pins")
    parser.add_argument("--lef", action="append", required=True, help="LEF with layers and vias")
    parser.add_argument("--keep", required=True, help="nets to keep, each with the net that takes it over if renamed")
    parser.add_argument("--held", default=",".join(HELD_LAYERS))
    # The global router gives a terminal on the top routing layer a guide one layer up, which the detailed
    # router refuses where that layer is held, so a level whose kept wiring comes down on Metal4 joins lower.
    parser.add_argument("--terminal-layers", default=",".join(ROUTE_LAYERS))
    parser.add_argument("--def", dest="output", required=True, help="patched DEF with the kept wiring")
    parser.add_argument("--report", required=True, help="pins, reached pins and terminals of the kept nets")
    args = parser.parse_args()
    try:
        technology = Technology(args.lef, [args.release, args.patched])
        held = set(args.held.split(","))
        pairs = read_keep_list(args.keep)
        release = read_lines(args.release)
        patched = read_lines(args.patched)
        release_nets = net_entries(release, *section(release, "NETS", args.release), args.release)
        patched_nets = net_entries(patched, *section(patched, "NETS", args.patched), args.patched)

        db = odb.dbDatabase.create()
        odb.read_db(db, args.odb)
        block = db.getChip().getBlock()
        widths = {layer: db.getTech().findLayer(layer).getWidth() for layer in ROUTE_LAYERS}

        results = []
        for source, target in pairs:
            # A replacement given as INSTANCE/PIN is the net on that pin now, since a repair may have put a
            # buffer in front of it under a new name.
            if "/" in target:
                instance_name, pin_name = target.rsplit("/", 1)
                instance = block.findInst(instance_name)
                iterm = instance.findITerm(pin_name) if instance is not None else None
                if iterm is None or iterm.getNet() is None:
                    raise CheckError(f"{target}: no such connected pin in {args.odb}")
                target = iterm.getNet().getName()
            if source not in release_nets:
                raise CheckError(f"{source}: not a net of {args.release}")
            if target not in patched_nets:
                raise CheckError(f"{target}: not a net of {args.patched}")
            if entry_statements(patched[slice(*patched_nets[target])])[1]:
                raise CheckError(f"{target}: already has wiring in {args.patched}")
            net = block.findNet(target)
            if net is None:
                raise CheckError(f"{target}: not in {args.odb}")
            pins = pin_boxes(net)
            _, statements = entry_statements(release[slice(*release_nets[source])])
            result = keep(source, target, statements, pins, technology, widths, held,
                          args.terminal_layers.split(","))
            result["pins"] = pins
            problems = [problem for problem in check_tree(target, Wiring(result["statements"], technology),
                                                          {owner: pins[owner] for owner in result["reached"]},
                                                          technology)
                        if not any(problem.endswith(f"stub ends at {end}") for end in result["dangling"])]
            if problems:
                raise CheckError("\n".join(problems))
            results.append(result)
    except (CheckError, SpliceError, OSError) as error:
        print(f"keep_wiring: {error}", file=sys.stderr)
        return 1

    # KEPT WIRING INTO THE PATCHED DEF
    by_target = {result["target"]: result for result in results}
    output = []
    i = 0
    starts = {first: name for name, (first, _) in patched_nets.items() if name in by_target}
    while i < len(patched):
        if i in starts:
            name = starts[i]
            first, last = patched_nets[name]
            output.extend(entry_lines(patched[first:last], by_target[name]["statements"]))
            i = last
        else:
            output.append(patched[i])
            i += 1
    with open(args.output, "w") as file:
        file.write("\n".join(output))

    # REPORT
    with open(args.report, "w") as file:
        for result in results:
            target = result["target"]
            print(f"net {target} {result['source']}", file=file)
            for owner, boxes in result["pins"].items():
                for layer, box in boxes:
                    print(f"pin {target} {owner} {layer} {' '.join(str(value) for value in box)}", file=file)
            for owner in result["reached"]:
                print(f"reached {target} {owner}", file=file)
            for statement in result["pruned"]:
                print(f"pruned {target} {statement}", file=file)
            if result["terminal"]:
                layer, box = result["terminal"]
                print(f"terminal {target} {layer} {' '.join(str(value) for value in box)}", file=file)
    for result in results:
        terminal = "none, nothing to route"
        if result["terminal"]:
            layer, box = result["terminal"]
            terminal = f"{layer} at ({(box[0] + box[2]) / 2000:.2f}, {(box[1] + box[3]) / 2000:.2f}), " \
                       f"{result['distance'] / 1000:.1f} um from the nearest new pin"
        print(f"{result['target']} (release {result['source']}): {result['release']} statements, "
              f"{len(result['statements'])} kept, {len(result['pruned'])} pruned, {result['held']} held kept; "
              f"pins reached {len(result['reached'])}, new {len(result['new'])} ({' '.join(result['new'])}); "
              f"terminal {terminal}")
    print(f"keep_wiring: {len(results)} nets kept in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
