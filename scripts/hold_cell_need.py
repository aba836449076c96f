#!/usr/bin/env python3
import sys

COLUMNS = ["cell", "scene", "clock", "slack", "delay", "without", "cells",
           "no_cells", "setup", "memory", "endpoint"]


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().split()
        if header != COLUMNS:
            raise SystemExit(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.split()
            if len(fields) != len(COLUMNS):
                raise SystemExit(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            row = dict(zip(COLUMNS, fields))
            try:
                for key in ("slack", "delay", "without", "no_cells", "setup"):
                    row[key] = float(row[key])
                row["cells"] = int(row["cells"])
                if row["memory"] not in ("0", "1"):
                    raise ValueError(row["memory"])
            except ValueError:
                raise SystemExit(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            rows.append(row)
    if not rows:
        raise SystemExit(f"{path}: no row")
    return rows


# Under 0, inside the margin, over it
def band(value, margin):
    if value < 0:
        return 0
    return 1 if value < margin else 2


def main(argv):
    if len(argv) < 3:
        raise SystemExit("usage: hold_cell_need.py MARGIN TABLE...")
    margin = float(argv[1])
    worst = {}
    scenes = set()
    for path in argv[2:]:
        for row in read_table(path):
            scenes.add(row["scene"])
            cell = worst.setdefault(row["cell"], {
                "without": 1e9, "no_cells": 1e9, "setup": 1e9,
                "memory": False, "scenes": 0, "where": ""})
            cell["scenes"] += 1
            if row["without"] < cell["without"]:
                cell["without"] = row["without"]
                cell["where"] = row["scene"]
            cell["no_cells"] = min(cell["no_cells"], row["no_cells"])
            cell["setup"] = min(cell["setup"], row["setup"])
            cell["memory"] |= row["memory"] == "1"
    print(f"hold cell need: {len(worst)} cells over {len(scenes)} scenes: "
          + " ".join(sorted(scenes)))
    labels = ["under 0 ns", f"0 to {margin:.2f} ns", f"over {margin:.2f} ns"]
    for key, text in (("without", "without the cell alone"),
                      ("no_cells", "without every hold cell of the path")):
        for memory, where in ((True, "at memory inputs"), (False, "elsewhere")):
            counts = [0, 0, 0]
            for cell in worst.values():
                if cell["memory"] == memory:
                    counts[band(cell[key], margin)] += 1
            print(f"hold cell need: {text}, {where}, worst scene: "
                  + ", ".join(f"{label} {count}" for label, count in zip(labels, counts)))
    by_scene = {}
    for cell in worst.values():
        by_scene[cell["where"]] = by_scene.get(cell["where"], 0) + 1
    print("hold cell need: scene of the least slack without the cell: "
          + ", ".join(f"{scene} {count}" for scene, count in sorted(by_scene.items())))
    print(f"hold cell need: worst setup slack through the cells "
          f"{min(cell['setup'] for cell in worst.values()):.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
