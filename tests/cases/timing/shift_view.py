#!/usr/bin/env python3
# ============================================================================
# shift_view.py -- Liberty view copy with one setup margin moved
# ============================================================================

import re
import sys

# Run as: tests/cases/timing/shift_view.py in.lib out.lib PIN NANOSECONDS
if len(sys.argv) != 5:
    sys.exit("usage: shift_view.py in.lib out.lib PIN NANOSECONDS")
source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

lines = open(source).read().split("\n")
inside_pin = False
inside_setup = False
moved = 0
for index, line in enumerate(lines):
    if re.match(r'\s*pin\("' + re.escape(pin) + r'"\)', line):
        inside_pin = True
    elif inside_pin and re.match(r'\s*pin\(', line):
        break
    if inside_pin and "timing_type : setup_rising" in line:
        inside_setup = True
    if inside_setup and "rise_constraint" in line:
        match = re.search(r'values\("([-0-9.]+)"\)', lines[index + 1])
        if not match:
            sys.exit(f"{source}: no scalar setup margin under {pin}")
        lines[index + 1] = lines[index + 1].replace(match.group(1), f"{float(match.group(1)) + shift:.5f}")
        moved += 1
        break

if not moved:
    sys.exit(f"{source}: pin {pin} has no setup margin")
open(target, "w").write("\n".join(lines))
print(f"{target}: setup rise margin of {pin} moved by {shift:+.3f} ns")
