#!/bin/sh
# ============================================================================
# run.sh -- regenerate and run the FFT engine unit test
# ============================================================================

set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/fft
out=$root/build/unit_fft
cd "$root"
mkdir -p "$out"

sources="rtl/common/dbf_pkg.sv
rtl/common/dbf_twiddle_rom.sv
rtl/common/dbf_complex_mult.sv
rtl/common/dbf_fft_engine.sv
tests/unit/fft/fft_engine_tb.sv"

# Twiddle table
python3 "$here/gen_twiddle.py" > "$out/dbf_twiddle_rom.sv"
if ! cmp -s "$out/dbf_twiddle_rom.sv" rtl/common/dbf_twiddle_rom.sv; then
  echo "rtl/common/dbf_twiddle_rom.sv differs from gen_twiddle.py output" >&2
  exit 1
fi

# Golden cases
python3 -B "$here/golden.py" "$out"

# Verilator
verilator --binary --timing --timescale 1ns/1ps -j "${THREADS:-4}" \
  --top-module fft_engine_tb -Mdir "$out/verilator" $sources > "$out/verilator_build.log"
"$out/verilator/Vfft_engine_tb" +fft_dir="$out" | tee "$out/verilator.log"
grep -q "fft_engine_tb: PASS" "$out/verilator.log"

# Icarus
iverilog -g2012 -o "$out/fft_engine_tb.vvp" $sources
vvp -n "$out/fft_engine_tb.vvp" +fft_dir="$out" | tee "$out/icarus.log"
grep -q "fft_engine_tb: PASS" "$out/icarus.log"
