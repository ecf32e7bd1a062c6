#!/usr/bin/env python3
# ============================================================================
# shift_view.py -- Liberty view copy with one margin moved
# ============================================================================

import re
import sys

# Run as: tests/cases/timing/shift_view.py in.lib out.lib PIN NANOSECONDS [setup|hold]
if len(sys.argv) not in (5, 6):
    sys.exit("usage: shift_view.py in.lib out.lib PIN NANOSECONDS [setup|hold]")
source, target, pin, shift = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
check = sys.argv[5] if len(sys.argv) == 6 else "setup"
if check not in ("setup", "hold"):
    sys.exit(f"unknown check {check}")

lines = open(source).read().split("\n")
inside_pin = False
inside_setup = False
moved = 0
for index, line in enumerate(lines):
    if re.match(r'\s*pin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)', line):
        inside_pin = True
    elif inside_pin and re.match(r'\s*pin\s*\(', line):
        break
    if inside_pin and f"timing_type : {check}_rising" in line:
        inside_setup = True
    if inside_setup and "rise_constraint" in line:
        # Every point of the table moves, over the clock slew and, in a
        # table of two indices, the data slew, whose rows run over lines
        offset = 1
        while index + offset < len(lines) and "values(" not in lines[index + offset] \
                and "}" not in lines[index + offset]:
            offset += 1
        if index + offset < len(lines) and "values(" in lines[index + offset]:
            while index + offset < len(lines):
                row = lines[index + offset]
                for group in re.findall(r'"([-0-9., ]+)"', row):
                    shifted = ", ".join(f"{float(value) + shift:.5f}" for value in group.split(","))
                    row = row.replace(f'"{group}"', f'"{shifted}"', 1)
                    moved += 1
                lines[index + offset] = row
                if ");" in row:
                    break
                offset += 1
        if not moved:
            sys.exit(f"{source}: no {check} margin values under {pin}")
        break

if not moved:
    sys.exit(f"{source}: pin {pin} has no {check} margin")
open(target, "w").write("\n".join(lines))
print(f"{target}: {check} rise margin of {pin} moved by {shift:+.3f} ns")
