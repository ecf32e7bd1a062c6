#!/usr/bin/env python3
# ============================================================================
# ideal_edge_view.py -- Liberty view copy whose input margins forget the data
# slew: each setup and hold table keeps its first column (an ideal data edge)
# ============================================================================

import re
import sys

# Run as: tests/cases/timing/ideal_edge_view.py in.lib out.lib
if len(sys.argv) != 3:
    sys.exit("usage: ideal_edge_view.py in.lib out.lib")
source, target = sys.argv[1], sys.argv[2]
text = open(source).read().replace("\\\n", " ")

# The template loses its second index, and every constraint table its
# index_2 and all but the first value of each row
template = re.compile(r'(lu_table_template\(clock_data_slew\)\s*\{[^}]*?)\s*variable_2 : constrained_pin_transition;'
                      r'([^}]*?)\s*index_2\("[^"]*"\);')
text, count = template.subn(r"\1\2", text)
if count != 1:
    sys.exit(f"{source}: no template clock_data_slew with a data-slew index")

table = re.compile(r'((?:rise|fall)_constraint\(clock_data_slew\)\s*\{\s*index_1\("[^"]*"\);)\s*index_2\("[^"]*"\);'
                   r'\s*values\(([^;]*)\);')


def first_column(match):
    rows = re.findall(r'"([^"]*)"', match.group(2))
    firsts = ", ".join(row.split(",")[0].strip() for row in rows)
    return f'{match.group(1)}\n          values("{firsts}");'


text, tables = table.subn(first_column, text)
if tables == 0:
    sys.exit(f"{source}: no constraint table over the data slew")
open(target, "w").write(text)
print(f"{target}: {tables} constraint tables cut to an ideal data edge")
