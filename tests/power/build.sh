#!/usr/bin/env bash
# ============================================================================
# build.sh -- bench build with an activity dump for power estimates
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/power
mkdir -p $out
rtl="rtl/common/dbf_pkg.sv $(ls rtl/*/*.sv | grep -v rtl/common/dbf_pkg.sv)"

verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --timescale 1ns/1ps -j 8 --Mdir $out/obj -o bench \
  tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv \
  tests/power/cells.sv $rtl tb/dbf_tb_pkg.sv tb/dbf_tb.sv tests/power/power_dump.sv \
  -CFLAGS -O1 > $out/build.log 2>&1

# One dump for each workload, over the window the bench reports
for workload in full_load partial_load idle; do
  $out/obj/bench +test=$workload +period_ns=8.333 > $out/$workload.log
  grep -q "BENCH PASS" $out/$workload.log
  from=$(awk '/FIGURE window_start_ns/ {print $3}' $out/$workload.log)
  to=$(awk '/FIGURE window_end_ns/ {print $3}' $out/$workload.log)
  [ -n "$from" ] && [ -n "$to" ]
  $out/obj/bench +test=$workload +period_ns=8.333 +dump=$out/$workload.vcd \
    +from_ns=$from +to_ns=$to > $out/$workload.dump.log
  echo "$workload $from $to" > $out/$workload.window
done
