# ============================================================================
# make_cases.py -- small layouts for the antenna and TopMetal2 checks
# ============================================================================

# Run as: $PYTHON_EXE tests/cases/kit_rules/make_cases.py OUT_DIR
# Writes GDS files (top cell case_top) that scripts/kit_rules.sh must judge
# as named: *_bad.gds must fail, *_good.gds must pass.
#   antenna_bad:  one gate (0.5 um2) under 150 um2 of Metal1 (ratio 300)
#   antenna_good: the same gate under 25 um2 of Metal1 (ratio 50)
#   tm2_wide_bad:   two 10 um TopMetal2 lines, 100 um long, 3 um apart
#   tm2_narrow_bad: a 4 um and a 10 um TopMetal2 line, 100 um long, 3 um apart
#   tm2_good:       two 10 um TopMetal2 lines, 100 um long, 5 um apart
import os
import sys

import klayout.db as db


def layout():
    ly = db.Layout()
    ly.dbu = 0.001
    return ly, ly.create_cell("case_top")


def box(ly, cell, layer, x1, y1, x2, y2):
    cell.shapes(ly.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))


def antenna(path, metal_length):
    ly, cell = layout()
    box(ly, cell, 1, 0, 0, 2, 1)                         # Activ
    box(ly, cell, 5, 0.75, -0.3, 1.25, 2.0)              # GatPoly across it
    box(ly, cell, 6, 0.92, 1.6, 1.08, 1.76)              # Cont on the poly
    box(ly, cell, 8, 0.8, 1.5, 1.2 + metal_length, 2.0)  # Metal1, 0.5 um wide
    ly.write(path)


def tm2(path, first_width, gap):
    ly, cell = layout()
    box(ly, cell, 134, 0, 20, 100, 20 + first_width)
    box(ly, cell, 134, 0, 20 + first_width + gap, 100, 30 + first_width + gap)
    ly.write(path)


out = sys.argv[1]
os.makedirs(out, exist_ok=True)
antenna(os.path.join(out, "antenna_bad.gds"), 300.0)
antenna(os.path.join(out, "antenna_good.gds"), 50.0)
tm2(os.path.join(out, "tm2_wide_bad.gds"), 10.0, 3.0)
tm2(os.path.join(out, "tm2_narrow_bad.gds"), 4.0, 3.0)
tm2(os.path.join(out, "tm2_good.gds"), 10.0, 5.0)
