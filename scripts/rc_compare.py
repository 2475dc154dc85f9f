"""Slack per endpoint at global route against extraction, on the worst endpoints of each."""
import argparse
import re
import sys

ROW = re.compile(r"^(\S+) \(\S+\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")


def fail(message):
    sys.exit(f"rc_compare: {message}")


# The worst slack of each endpoint over the path groups of an end report.
def read_endpoints(path):
    slacks = {}
    in_table = False
    try:
        file = open(path)
    except OSError as error:
        fail(str(error))
    with file:
        for line in file:
            line = line.rstrip()
            if line.startswith("-----"):
                in_table = True
                continue
            if not line:
                in_table = False
                continue
            if not in_table:
                continue
            match = ROW.match(line)
            if not match:
                fail(f"{path}: unparsed line: {line}")
            name, slack = match.group(1), float(match.group(4))
            slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        fail(f"{path}: no endpoints")
    return slacks


def table(title, order, estimate, extracted, count):
    worst = sorted(order, key=order.get)[:count]
    print(f"\n{title}")
    print(f"{'endpoint':<62} {'global route':>12} {'extracted':>10} {'difference':>11}")
    differences = []
    for name in worst:
        if name not in estimate or name not in extracted:
            fail(f"{name} is missing from one of the reports")
        difference = estimate[name] - extracted[name]
        differences.append(difference)
        print(f"{name:<62} {estimate[name]:>12.3f} {extracted[name]:>10.3f} {difference:>+11.3f}")
    largest = max(differences, key=abs)
    mean = sum(differences) / len(differences)
    print(f"largest difference {largest:+.3f} ns, mean {mean:+.3f} ns")
    return largest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="report prefix of the global-route run")
    parser.add_argument("--extracted", required=True, help="report prefix of the extracted run")
    parser.add_argument("--label", required=True)
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    summary = []
    for check, corner in (("setup", "slow"), ("hold", "fast")):
        estimate = read_endpoints(f"{args.estimate}_{check}_{corner}.rpt")
        extracted = read_endpoints(f"{args.extracted}_{check}_{corner}.rpt")
        for title, order in (("global route", estimate), ("extraction", extracted)):
            largest = table(f"{check.upper()}, {corner}: worst {args.count} endpoints at {title} ({args.label})",
                            order, estimate, extracted, args.count)
            summary.append(f"{check} {corner}, worst {args.count} at {title}: largest difference {largest:+.3f} ns")
        summary.append(f"{check} {corner}: worst slack {min(estimate.values()):.3f} ns at global route, "
                       f"{min(extracted.values()):.3f} ns extracted")
    print()
    for line in summary:
        print(f"RC COMPARE {args.label}: {line}")


if __name__ == "__main__":
    main()
