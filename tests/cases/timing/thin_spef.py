#!/usr/bin/env python3
# ============================================================================
# thin_spef.py -- SPEF copy with every tenth net left out
# ============================================================================

import sys

# Run as: tests/cases/timing/thin_spef.py in.spef out.spef
if len(sys.argv) != 3:
    sys.exit("usage: thin_spef.py in.spef out.spef")

dropped = 0
count = 0
keep = True
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        if line.startswith("*D_NET"):
            count += 1
            keep = count % 10 != 0
            dropped += not keep
        if keep:
            target.write(line)
        elif line.startswith("*END"):
            keep = True

print(f"{sys.argv[2]}: {dropped} of {count} nets left out")
