#!/usr/bin/env python3
"""Counts the markers of the strict antenna deck's report and fails on any."""
import sys
import xml.etree.ElementTree as ET

RULES_LAST = "Ant.i"

root = ET.parse(sys.argv[1]).getroot()
categories = [c.findtext("name").strip("'") for c in root.find("categories")]
if RULES_LAST not in categories:
    sys.exit(f"ANTENNA STRICT FAIL: report stops before rule {RULES_LAST}")

counts = {}
for item in root.iter("item"):
    rule = item.findtext("category").strip("'")
    counts[rule] = counts.get(rule, 0) + 1

for rule in categories:
    if rule in counts:
        print(f"{rule}: {counts[rule]} gates")
total = sum(counts.values())
print(f"ANTENNA STRICT {'PASS' if total == 0 else 'FAIL'}: {total} markers in {len(categories)} rules")
sys.exit(0 if total == 0 else 1)
