#!/usr/bin/env python3
"""Counts the markers of a KLayout report database by rule and fails on any marker."""
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

if len(sys.argv) != 2:
    sys.exit("usage: count_markers.py REPORT.lyrdb")

try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"FAIL cannot read {sys.argv[1]}: {error}")

if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
    sys.exit(f"FAIL {sys.argv[1]} is not a complete report database")

rules = [category.findtext("name") for category in root.find("categories").iter("category")]
markers = Counter(item.findtext("category", "").strip("'") for item in root.find("items"))

for rule, count in sorted(markers.items()):
    print(f"{rule:24s} {count}")
print(f"rules {len(rules)}, markers {sum(markers.values())}")
if markers:
    sys.exit(f"FAIL {sum(markers.values())} markers")
print("PASS no marker")
