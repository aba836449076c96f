#!/usr/bin/env python3
import argparse
import collections
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
EXPECTED = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
            + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
            + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"])

parser = argparse.ArgumentParser(
    description="Count the markers of the strict antenna deck's report. Exit 0 with no marker, 1 with "
                "markers, 2 when the report is missing or lacks a category that the deck writes.")
parser.add_argument("report", help="the deck's .lyrdb file")
parser.add_argument("--list", type=int, default=10, help="markers to print")
args = parser.parse_args()


def fail(message):
    print(f"antenna_report: {message}")
    sys.exit(2)


try:
    root = ET.parse(args.report).getroot()
except (OSError, ET.ParseError) as error:
    fail(f"cannot read {args.report}: {error}")

top_categories = root.find("categories")
if top_categories is None:
    fail(f"{args.report} has no categories")
categories = [category.findtext("name") for category in top_categories.findall("category")]
missing = [name for name in EXPECTED if name not in categories]
if missing:
    fail(f"the report lacks {len(missing)} categories of the deck: {', '.join(missing[:5])}")

counts = collections.Counter()
shown = []
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    if category not in categories:
        fail(f"a marker of unknown category {category!r}")
    counts[category] += 1
    if len(shown) < args.list:
        shown.append(f"  {category}: {(item.findtext('values/value') or '').strip()[:120]}")

for line in shown:
    print(line)
total = sum(counts.values())
if total:
    print("antenna_report: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    print(f"antenna_report: FAIL, {total} markers in {len(counts)} of {len(categories)} rules")
    sys.exit(1)
print(f"antenna_report: PASS, no marker in {len(categories)} rules")
