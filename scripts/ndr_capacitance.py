#!/usr/bin/env python3
import argparse
import re
import sys

from spef_compare import read_spef


def rule_nets(path, rule):
    """Names of the nets routed under the rule."""
    names = []
    section = False
    net = None
    with open(path) as def_file:
        for line in def_file:
            text = line.strip()
            if text.startswith("NETS "):
                section = True
            elif text.startswith("END NETS"):
                section = False
            elif section:
                if text.startswith("- "):
                    net = text.split()[1]
                if net is not None and re.search(rf"\+ NONDEFAULTRULE {re.escape(rule)}(\s|;|$)", text):
                    names.append(net)
                if text.endswith(";"):
                    net = None
    if not names:
        sys.exit(f"{path}: no net under the rule {rule}")
    return names


def strip(args):
    pattern = re.compile(rf"\s*\+ NONDEFAULTRULE {re.escape(args.rule)}(?=\s|;|$)")
    removed = 0
    section = False
    with open(args.def_file) as source, open(args.out, "w") as out:
        for line in source:
            text = line.strip()
            if text.startswith("NETS "):
                section = True
            elif text.startswith("END NETS"):
                section = False
            elif section and pattern.search(line):
                line, count = pattern.subn("", line)
                removed += count
                if not line.strip():
                    continue
                if not line.endswith("\n"):
                    line += "\n"
            out.write(line)
    if removed == 0:
        sys.exit(f"{args.def_file}: no net under the rule {args.rule}")
    print(f"{removed} nets taken off the rule {args.rule}")


def compare(args):
    names = rule_nets(args.def_file, args.rule)
    files = [entry.split("=", 1) for entry in args.spef]
    if any(len(entry) != 2 for entry in files):
        sys.exit("each SPEF is given as LABEL=PATH")
    totals = {}
    for label, path in files:
        nets = read_spef(path)
        missing = [name for name in names if name not in nets]
        if missing:
            sys.exit(f"{path}: {len(missing)} nets of the rule missing, first {missing[0]}")
        totals[label] = (sum(nets[name][0] for name in names), sum(nets[name][1] for name in names))
    reference_label = files[-1][0]
    reference = totals[reference_label]
    print(f"{len(names)} nets of the rule {args.rule}, totals against {reference_label}")
    for label, (capacitance, resistance) in totals.items():
        print(f"  {label}: {capacitance:.4f} pF ({capacitance / reference[0]:.3f}), "
              f"{resistance:.1f} ohm ({resistance / reference[1]:.3f})")


parser = argparse.ArgumentParser(description="Nets of one non-default rule: take them off it, or compare their parasitics.")
commands = parser.add_subparsers(dest="command", required=True)
strip_command = commands.add_parser("strip", help="write the DEF with the rule's nets at the default width")
strip_command.add_argument("def_file")
strip_command.add_argument("rule")
strip_command.add_argument("out")
compare_command = commands.add_parser("compare", help="total capacitance and resistance of the rule's nets")
compare_command.add_argument("def_file")
compare_command.add_argument("rule")
compare_command.add_argument("spef", nargs="+", help="LABEL=PATH, the reference last")
args = parser.parse_args()
{"strip": strip, "compare": compare}[args.command](args)
