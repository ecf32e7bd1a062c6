#!/usr/bin/env bash
# ============================================================================
# run.sh -- build and run the BIST unit testbench
# ============================================================================
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"
build="$repo/build/bist"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

mkdir -p "$build"

verilator --binary --timing -j "${THREADS:-4}" \
  -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
  --top-module bist_tb \
  --Mdir "$build/obj" \
  -o bist_tb \
  "$repo/rtl/common/dbf_pkg.sv" \
  "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$repo/rtl/common/dbf_sram_2p.sv" \
  "$repo/rtl/common/dbf_sram_1p.sv" \
  "$repo/rtl/common/dbf_bist_collar_2p.sv" \
  "$repo/rtl/common/dbf_bist_collar_1p.sv" \
  "$repo/rtl/top/dbf_bist_ctrl.sv" \
  "$here/bist_tb.sv" \
  > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

"$build/obj/bist_tb" | tee "$build/bist_tb.log"

grep -q "^RESULT PASS" "$build/bist_tb.log"
