#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file by one factor."""
import argparse
import sys


def scale(source, target, factor):
    in_cap = False
    nets = 0
    for line in source:
        if line.startswith("*D_NET"):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"spef_scale: unreadable net header: {line.strip()}")
            line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
            nets += 1
        elif line.startswith("*CAP"):
            in_cap = True
        elif line.startswith("*"):
            in_cap = False
        elif in_cap and line.strip():
            fields = line.split()
            if len(fields) not in (3, 4):
                sys.exit(f"spef_scale: unreadable capacitance: {line.strip()}")
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
        target.write(line)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float)
    args = parser.parse_args()
    with open(args.source) as source, open(args.target, "w") as target:
        nets = scale(source, target, args.factor)
    if nets == 0:
        sys.exit(f"spef_scale: no net in {args.source}")
    print(f"spef_scale: {nets} nets, capacitance times {args.factor}")


if __name__ == "__main__":
    main()
