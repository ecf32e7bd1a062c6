#!/usr/bin/env python3
# ============================================================================
# view_classes.py -- view check reports summed up by figure class
# ============================================================================

import re
import sys
from pathlib import Path

CLASSES = ("setup", "hold", "clock to output, late", "clock to output, early")
ROW = re.compile(r"\s+(\S+)\s+(\d+)\s+(" + "|".join(CLASSES) + r")\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)"
                 r"\s+\S+ \S+\s+(-?[\d.]+)")

# Run as: scripts/view_classes.py NAME=view_check.rpt ...
# Prints the largest optimism and pessimism of each class, corner by corner.
if len(sys.argv) < 2:
    sys.exit("usage: view_classes.py NAME=REPORT ...")
print("name corner | optimism: input setup, input hold, output late, output early | pessimism: the same (ns)")
for item in sys.argv[1:]:
    name, _, path = item.partition("=")
    if not path or not Path(path).is_file():
        sys.exit(f"cannot read {item}")
    corner = None
    figures = {}
    for line in Path(path).read_text().splitlines():
        header = re.match(r"Corner (\w+):", line)
        if header:
            corner = header.group(1)
            continue
        match = ROW.match(line)
        if match and corner:
            entry = figures.setdefault(corner, {"optimism": {}, "pessimism": {}})
            kind = match.group(3)
            entry["optimism"][kind] = max(entry["optimism"].get(kind, -1e9), float(match.group(6)))
            entry["pessimism"][kind] = max(entry["pessimism"].get(kind, -1e9), float(match.group(7)))
    if not figures:
        sys.exit(f"{path}: no figure rows")
    for corner, entry in figures.items():
        if set(entry["optimism"]) != set(CLASSES):
            sys.exit(f"{path}: {corner} lacks a figure class")
        optimism = " ".join(f"{entry['optimism'][kind]:7.3f}" for kind in CLASSES)
        pessimism = " ".join(f"{entry['pessimism'][kind]:7.3f}" for kind in CLASSES)
        print(f"{name:<16} {corner:<5} | {optimism} | {pessimism}")
