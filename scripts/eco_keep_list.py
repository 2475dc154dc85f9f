import argparse
import re
import sys

from compare_def import CheckError
from splice_def import SpliceError, connections, net_entries, read_lines, section

PIN = re.compile(r"\( (\S+) (\S+) \)")


def net_pins(lines, entries, name):
    first, last = entries[name]
    return [(instance, pin) for instance, pin in PIN.findall(connections(lines[first:last])) if instance != "PIN"]


def main():
    parser = argparse.ArgumentParser(description="keep list for the touched nets with wiring on the held layers")
    parser.add_argument("--held", required=True, help="touched_held_nets.txt of the patch")
    parser.add_argument("--release", required=True, help="release DEF")
    parser.add_argument("--patched", required=True, help="patched DEF")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        release = read_lines(args.release)
        patched = read_lines(args.patched)
        release_nets = net_entries(release, *section(release, "NETS", args.release), args.release)
        patched_nets = net_entries(patched, *section(patched, "NETS", args.patched), args.patched)

        # where each pin of the patched design is connected now
        pin_net = {}
        for name in patched_nets:
            for instance, pin in net_pins(patched, patched_nets, name):
                pin_net[(instance, pin)] = name

        lines = []
        with open(args.held) as file:
            held = [line.split() for line in file if line.strip()]
        for name, kinds in held:
            if name not in release_nets:
                raise CheckError(f"{name}: not a net of {args.release}")

            # A net that is still there keeps its own wiring. One that the patch deleted hands its wiring to
            # the net now on its release pins, named by one of those pins, and must not be split between two.
            if name in patched_nets:
                lines.append(name)
                continue
            successors = {}
            for instance, pin in net_pins(release, release_nets, name):
                if (instance, pin) in pin_net:
                    successors.setdefault(pin_net[(instance, pin)], f"{instance}/{pin}")
            if len(successors) != 1:
                raise CheckError(f"{name} ({kinds}): deleted, and its release pins are now on "
                                 f"{len(successors)} nets ({' '.join(sorted(successors)) or 'none'})")
            lines.append(f"{name} {next(iter(successors.values()))}")
    except (CheckError, SpliceError, OSError, ValueError) as error:
        print(f"eco_keep_list: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as file:
        file.write("".join(line + "\n" for line in lines))
    print(f"eco_keep_list: {len(lines)} nets, {sum(' ' in line for line in lines)} taken over by another net")
    return 0


if __name__ == "__main__":
    sys.exit(main())
