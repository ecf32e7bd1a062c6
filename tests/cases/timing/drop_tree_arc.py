#!/usr/bin/env python3
# ============================================================================
# drop_tree_arc.py -- Liberty view copy without the max_clock_tree_path arc
# ============================================================================

import sys

# Run as: tests/cases/timing/drop_tree_arc.py in.lib out.lib
# The timing group on pin clk whose type is max_clock_tree_path is cut out
# by its braces; the rest of the view is copied unchanged.
if len(sys.argv) != 3:
    sys.exit("usage: drop_tree_arc.py in.lib out.lib")
source, target = sys.argv[1], sys.argv[2]

text = open(source).read()
arc = text.find("timing_type : max_clock_tree_path")
if arc < 0:
    sys.exit(f"{source}: no max_clock_tree_path arc")
start = text.rfind("timing ()", 0, arc)
if start < 0:
    sys.exit(f"{source}: no timing group before the arc")
opening = text.index("{", start)
depth = 0
for end in range(opening, len(text)):
    if text[end] == "{":
        depth += 1
    elif text[end] == "}":
        depth -= 1
        if depth == 0:
            break
else:
    sys.exit(f"{source}: the arc's timing group is not closed")
line_start = text.rfind("\n", 0, start) + 1
line_end = text.index("\n", end) + 1
result = text[:line_start] + text[line_end:]
if "max_clock_tree_path" in result:
    sys.exit(f"{source}: more than one max_clock_tree_path arc")
open(target, "w").write(result)
print(f"{target}: {source} without its max_clock_tree_path arc ({line_end - line_start} characters)")
