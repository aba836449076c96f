#!/usr/bin/env python3
import argparse
import sys


def read_spef(path):
    names = {}
    nets = {}
    unit = 1.0
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*C_UNIT":
                unit = float(fields[1]) * {"PF": 1.0, "FF": 1e-3}[fields[2].upper()]
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*D_NET":
                if len(fields) != 3:
                    sys.exit(f"{path}:{number}: unreadable net header")
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]) * unit, 0.0]
                section = None
            elif keyword in ("*CONN", "*CAP", "*RES"):
                section = keyword
            elif keyword == "*END":
                section = None
                net = None
            elif section == "map":
                if len(fields) == 2 and keyword.startswith("*"):
                    names[keyword] = fields[1].replace("\\", "")
                else:
                    section = None
            elif section == "*RES" and net is not None:
                if len(fields) != 4:
                    sys.exit(f"{path}:{number}: unreadable resistance")
                nets[net][1] += float(fields[3])
    if not nets:
        sys.exit(f"{path}: no net")
    return nets


def percentile(values, fraction):
    return values[min(len(values) - 1, int(len(values) * fraction))]


def main():
    parser = argparse.ArgumentParser(description="Compare two SPEF files net by net.")
    parser.add_argument("views")
    parser.add_argument("reference")
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    views = read_spef(args.views)
    reference = read_spef(args.reference)
    common = sorted(set(views) & set(reference))
    if not common:
        sys.exit("no net in both files")
    only_views = sorted(set(views) - set(reference))
    only_reference = sorted(set(reference) - set(views))
    print(f"nets: {len(views)} in {args.views}, {len(reference)} in {args.reference}, {len(common)} in both")
    print(f"only in the first: {len(only_views)} {' '.join(only_views[:4])}")
    print(f"only in the second: {len(only_reference)} {' '.join(only_reference[:4])}")

    # Total capacitance in pF, and the sum of each net's resistors in ohm
    for index, label in ((0, "capacitance"), (1, "resistance")):
        first = sum(views[name][index] for name in common)
        second = sum(reference[name][index] for name in common)
        ratios = sorted(views[name][index] / reference[name][index]
                        for name in common if reference[name][index] > 0)
        print(f"{label}: {first:.4f} against {second:.4f}, ratio {first / second:.4f}")
        print(f"  net ratio: min {ratios[0]:.3f}, 1% {percentile(ratios, 0.01):.3f}, "
              f"10% {percentile(ratios, 0.1):.3f}, median {percentile(ratios, 0.5):.3f}, "
              f"90% {percentile(ratios, 0.9):.3f}, 99% {percentile(ratios, 0.99):.3f}, max {ratios[-1]:.3f}")
        worst = sorted(common, key=lambda name: abs(views[name][index] - reference[name][index]), reverse=True)
        for name in worst[:args.worst]:
            print(f"  {name}: {views[name][index]:.4f} against {reference[name][index]:.4f}")


if __name__ == "__main__":
    main()
