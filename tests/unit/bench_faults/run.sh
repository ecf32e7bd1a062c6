#!/usr/bin/env bash
# ============================================================================
# run.sh -- source_stop bench run on the RTL and on seeded faults
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/bench_faults
out=$root/build/verif/bench_faults
test=${TEST:-source_stop}
cd "$root"
mkdir -p "$out"

if [ $# -gt 0 ]; then
  faults=("$@")
else
  faults=(none $(cd "$cases" && ls *.patch | sed 's/\.patch$//'))
fi

# ----------------------------------------------------------------------------
# Bench build on a copy of rtl/
# ----------------------------------------------------------------------------

build() {
  local name=$1
  local work=$out/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  if [ "$name" != none ]; then
    patch -s -p1 -d "$work" < "$cases/$name.patch"
  fi
  local rtl
  rtl="$work/rtl/common/dbf_pkg.sv $(ls "$work"/rtl/*/*.sv | grep -v /dbf_pkg.sv)"
  verilator --binary --timing --assert --timescale 1ns/1ps --build-jobs "${THREADS:-4}" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --x-initial unique --x-assign unique \
    --top-module dbf_tb --Mdir "$work/obj" -o bench \
    tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv \
    tests/unit/bench_faults/cells.sv $rtl tb/dbf_tb_pkg.sv tb/dbf_tb.sv > "$work/build.log" 2>&1
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The clean RTL must pass. A seeded fault must end in BENCH FAIL; a crash or
# a missing verdict is not taken as a catch. A fault named assert_* is
# caught only by a failed assertion of the RTL, whatever the verdict.
status=0
for name in "${faults[@]}"; do
  if ! build "$name"; then
    echo "ERROR  $name: bench build failed, see $out/$name/build.log"
    status=1
    continue
  fi
  log=$out/$name/run.log
  "$out/$name/obj/bench" +test=$test +period_ns=8.333 > "$log" 2>&1 || true
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  errors=$(grep -c 'ERROR' "$log" || true)
  if [ "$name" = none ]; then
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
      echo "PASS   rtl: $test passes"
    else
      echo "FAIL   rtl: $test gives '${verdict:-no verdict}', see $log"
      status=1
    fi
  elif [[ "$name" == assert_* ]]; then
    if grep -q 'Assertion failed in .*dut' "$log"; then
      echo "PASS   $name: caught by $(grep -m 1 -o 'Assertion failed in [^:]*' "$log")"
    else
      echo "FAIL   $name: no assertion failed, $test gives '${verdict:-no verdict}'"
      status=1
    fi
  elif [[ "$verdict" == "BENCH FAIL"* ]]; then
    echo "PASS   $name: caught, $errors error lines"
  elif [ -z "$verdict" ]; then
    echo "FAIL   $name: no verdict, see $log"
    status=1
  else
    echo "FAIL   $name: not caught, $test gives '$verdict'"
    status=1
  fi
done
exit $status
