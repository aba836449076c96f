#!/usr/bin/env python3
"""Power of a sign-off run's instances, summed by part of the chip."""
import argparse
import csv
import re
import sys

# PARTS
# First match wins. The SRAM groups follow the instance names of the RTL.
GROUPS = [
    ("FFT banks u_fft.u_bank0 to bank3", r"u_core\.u_fft\.u_bank\d\.u_mem$"),
    ("Twiddle table u_tables.u_twid", r"u_core\.u_tables\.u_twid\.u_mem$"),
    ("Curve, map and window tables", r"u_core\.u_tables\.u_(curve|map|win)\.u_mem$"),
    ("Accumulators u_acc.u_acc0 to acc3", r"u_core\.u_acc\.u_acc\d\.u_mem$"),
]
PAD_CELLS = re.compile(r"sg13g2_(IOPad|Corner|Filler\d)|bondpad_")
SRAM_CELLS = re.compile(r"RM_IHPSG13_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    args = parser.parse_args()

    parts = {"Standard cells": 0.0, "SRAMs": 0.0, "Pads": 0.0}
    srams = {name: 0.0 for name, _ in GROUPS}
    sram_count = 0
    with open(args.instances) as source:
        rows = csv.DictReader(source, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            sys.exit(f"power_split: {args.instances} has no instance, cell and total_w columns")
        for row in rows:
            try:
                power = float(row["total_w"]) * 1e3
            except ValueError:
                sys.exit(f"power_split: unreadable power for {row['instance']}: {row['total_w']}")
            if SRAM_CELLS.match(row["cell"]):
                parts["SRAMs"] += power
                sram_count += 1
                group = next((name for name, pattern in GROUPS if re.match(pattern, row["instance"])), None)
                if group is None:
                    sys.exit(f"power_split: SRAM {row['instance']} is in no group")
                srams[group] += power
            elif PAD_CELLS.match(row["cell"]):
                parts["Pads"] += power
            else:
                parts["Standard cells"] += power
    if sram_count != 12:
        sys.exit(f"power_split: {sram_count} SRAMs, not 12")

    for name, power in parts.items():
        print(f"{name:36s} {power:8.2f} mW")
    print(f"{'Total':36s} {sum(parts.values()):8.2f} mW")
    for name, power in srams.items():
        print(f"  {name:34s} {power:8.2f} mW")


if __name__ == "__main__":
    main()
