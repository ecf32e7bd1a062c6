#!/usr/bin/env python3
# ============================================================================
# spef_coupling.py -- one net's capacitance in SPEF files: total, to ground,
# and coupled to each neighbour
# ============================================================================

# A report, not a check. Run as:
#   scripts/spef_coupling.py 'NET' a.spef [b.spef ...]
# NET is written as the SPEF writes it (brackets escaped: bus\[6\]).

import sys


def report(net, path):
    names = {}
    target = None
    total = None
    ground = 0.0
    coupling = {}
    section = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                inside = fields[1] == target
                if inside:
                    total = float(fields[2])
                    section = None
                continue
            if not inside and line.startswith("*") and not line.startswith("*D_NET"):
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip()
                    if fields[1].strip() == net:
                        target = fields[0]
                continue
            if not inside:
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                if line.startswith("*END"):
                    break
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    ground += float(fields[2])
                elif len(fields) == 4:
                    first, second = (field.split(":")[0] for field in fields[1:3])
                    other = second if first == target else first
                    coupling[other] = coupling.get(other, 0.0) + float(fields[3])
                else:
                    sys.exit(f"ERROR {path}: unparsed capacitance line: {line.strip()}")
    if target is None:
        sys.exit(f"ERROR {path}: no net {net} in the name map")
    if total is None:
        sys.exit(f"ERROR {path}: no *D_NET for {net}")
    print(f"{path}: total {total:.5f} pF, to ground {ground:.5f}, coupled {sum(coupling.values()):.5f} "
          f"to {len(coupling)} nets")
    for other, value in sorted(coupling.items(), key=lambda item: -item[1])[:8]:
        print(f"    {names.get(other, other):<48} {value:.5f}")


if len(sys.argv) < 3:
    sys.exit("usage: spef_coupling.py NET file.spef [file.spef ...]")
for spef in sys.argv[2:]:
    report(sys.argv[1], spef)
