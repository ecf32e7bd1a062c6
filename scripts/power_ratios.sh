#!/usr/bin/env bash
# ============================================================================
# power_ratios.sh -- workload power of the block and the two ratios
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

vcd_dir=${POWER_VCD_DIR:-build/power}
pair_db=${PAIR_DB:-build/dbf_pair/3_place.odb}
top_db=${TOP_DB:-build/dbf_top/3_place.odb}
out=${POWER_OUT:-build/power/report.txt}
workloads="full_load partial_load idle"

# Partition reports for each copy, then the top's own logic
POWER_BLOCK=dbf_pair POWER_DB=$pair_db POWER_WORKLOADS="$workloads" POWER_VCD_DIR=$vcd_dir \
  POWER_SCOPES="dbf_tb/dut/u_pair0 dbf_tb/dut/u_pair1 dbf_tb/dut/u_pair2 dbf_tb/dut/u_pair3" \
  openroad -no_init -exit scripts/power_estimate.tcl > $out.pair.log 2>&1
POWER_BLOCK=dbf_top POWER_DB=$top_db POWER_WORKLOADS="$workloads" POWER_VCD_DIR=$vcd_dir \
  POWER_SCOPES="dbf_tb/dut" \
  openroad -no_init -exit scripts/power_estimate.tcl > $out.top.log 2>&1

grep -h "^POWER " $out.pair.log $out.top.log > $out
python3 - "$out" <<'PY'
import sys
rows = [line.split() for line in open(sys.argv[1])]
totals = {}
for row in rows:
    workload = row[2]
    total, macro, cells = float(row[5]), float(row[7]), float(row[9])
    entry = totals.setdefault(workload, [0.0, 0.0, 0])
    entry[0] += total
    entry[1] += cells
    entry[2] += 1
for workload in ("full_load", "partial_load", "idle"):
    if workload not in totals or totals[workload][2] != 5:
        sys.exit(f"power: {workload} has {totals.get(workload, [0, 0, 0])[2]} of 5 reports")
full, partial, idle = totals["full_load"], totals["partial_load"], totals["idle"]
for workload in ("full_load", "partial_load", "idle"):
    print(f"{workload:13s} total {totals[workload][0]:8.2f} mW   standard cells {totals[workload][1]:8.2f} mW")
idle_ratio = idle[1] / full[1]
partial_ratio = partial[0] / full[0]
print(f"idle standard-cell power / full load   {100 * idle_ratio:5.1f}%  (limit 15%)")
print(f"partial-load total power / full load   {100 * partial_ratio:5.1f}%  (limit 65%)")
sys.exit(0 if idle_ratio <= 0.15 and partial_ratio <= 0.65 else 1)
PY
