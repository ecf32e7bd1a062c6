# ============================================================================
# tm2_wide_space.drc -- the kit's rule TM2.bR, with no shielding
# ============================================================================

# Run as: klayout -b -r scripts/tm2_wide_space.drc -rd input=GDS \
#         -rd topcell=TOP -rd report=OUT.lyrdb
# TM2.bR of the kit's design rules: min. space of TopMetal2 lines where at
# least one line is wider than 5.0 um and the parallel run is more than
# 50.0 um is 5.0 um. The kit's deck derives the wide lines as here, but runs
# its separation check with shielding: a wide line's own edge then shields
# the edge it shares with its wide part, and two wide lines stand any space
# apart unflagged (tests/cases/kit_rules: two 10 um lines 3 um apart give no
# marker there). This check runs the same separation transparently.
source($input, $topcell)
report("TM2.bR without shielding", $report)
deep
space = 5.0
half_width = 5.0 / 2
run = 50.0
tm2 = polygons(134, 0)
wide = tm2.sized(-half_width.um).sized(half_width.um)
tm2.sep(wide, space.um, projection_limits((run + 0.001).um, nil), transparent).output(
  "TM2.bR", "Min. space of TopMetal2 lines if at least one line is wider than 5.0 um " \
  "and the parallel run is more than 50.0 um is 5.0 um")
