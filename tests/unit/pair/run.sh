#!/usr/bin/env bash
# ============================================================================
# run.sh -- build and run the partition unit testbench
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/unit_pair"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
seed=${1:-1}

mkdir -p "$work"
cd "$root"

python3 tests/unit/pair/golden.py --out "$work" --seed "$seed"

# Latch clock gate cell model for simulation only
if [ ! -f "$work/sg13g2_slgcp_1.v" ]; then
  cat > "$work/sg13g2_slgcp_1.v" <<'CELL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg latched;
  always @(CLK or GATE or SCE)
    if (!CLK) latched = GATE | SCE;
  assign GCLK = CLK & latched;
endmodule
CELL
fi

verilator --binary --timing -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  -DFUNCTIONAL --top-module pair_tb -Mdir "$work/obj" -o pair_tb \
  rtl/common/dbf_pkg.sv \
  rtl/common/dbf_clock_gate.sv \
  rtl/common/dbf_sram_2p.sv \
  rtl/common/dbf_sram_1p.sv \
  rtl/common/dbf_twiddle_rom.sv \
  rtl/common/dbf_complex_mult.sv \
  rtl/common/dbf_fft_engine.sv \
  rtl/common/dbf_bist_collar_2p.sv \
  rtl/common/dbf_bist_collar_1p.sv \
  rtl/pair/dbf_pair_seq.sv \
  rtl/pair/dbf_pair_input.sv \
  rtl/pair/dbf_pair_mac.sv \
  rtl/pair/dbf_pair_weights.sv \
  rtl/pair/dbf_pair.sv \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$work/sg13g2_slgcp_1.v" \
  tests/unit/pair/pair_tb.sv \
  > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

"$work/obj/pair_tb" +data="$work" | tee "$work/run.log"
grep -q "^PASS" "$work/run.log"
