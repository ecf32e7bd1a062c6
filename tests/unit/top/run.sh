#!/bin/sh
# Unit tests of the top datapath units (Icarus)
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
RTL=$ROOT/rtl
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
WORK=$ROOT/build/unit_top
mkdir -p "$WORK"

run_test() {
  name=$1
  shift
  iverilog -g2012 -gno-specify -o "$WORK/$name" "$RTL/common/dbf_pkg.sv" "$@" \
    "$ROOT/tests/unit/top/$name.sv" 2> "$WORK/$name.log" || { cat "$WORK/$name.log"; exit 1; }
  vvp -n "$WORK/$name" | tee "$WORK/$name.out" | grep -E "PASS|FAIL|ERROR"
  grep -q "^PASS" "$WORK/$name.out"
}

run_test tb_stream_in  "$RTL/top/dbf_stream_in.sv"
run_test tb_frame_seq  "$RTL/top/dbf_frame_seq.sv"
run_test tb_stream_out "$RTL/top/dbf_stream_out.sv" "$RTL/common/dbf_clock_gate.sv" \
  "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v"
