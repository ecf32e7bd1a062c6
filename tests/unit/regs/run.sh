#!/bin/sh
# ============================================================================
# run.sh -- register file and weight reload unit test
# ============================================================================

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
simulator=${1:-icarus}
build=$root/build/regs/$simulator
mkdir -p "$build"

sources="$root/rtl/common/dbf_pkg.sv
  $root/rtl/top/dbf_axil_slave.sv
  $root/rtl/top/dbf_core_regs.sv
  $root/rtl/top/dbf_regfile.sv
  $root/rtl/top/dbf_weight_reload.sv
  $root/tests/unit/regs/regs_tb.sv"

case $simulator in
  icarus)
    iverilog -g2012 -o "$build/regs_tb.vvp" $sources
    vvp -n "$build/regs_tb.vvp" | tee "$build/run.log"
    ;;
  verilator)
    verilator --binary --timing -j "${THREADS:-4}" --timescale 1ns/1ps -Wno-UNUSEDPARAM \
      --top-module regs_tb -Mdir "$build/obj" -o regs_tb $sources > "$build/build.log"
    "$build/obj/regs_tb" | tee "$build/run.log"
    ;;
  *)
    echo "usage: $0 [icarus|verilator]" >&2
    exit 2
    ;;
esac

grep -q '^PASS regs_tb' "$build/run.log"
