#!/usr/bin/env bash
# ============================================================================
# run.sh -- equivalence of the restructured stream input with its plain RTL
# ============================================================================
# The stream input's next-state logic was restructured for the sample port's
# budget (rtl/top/dbf_stream_in.sv). Its registers keep their names, so
# Yosys pairs them and proves every next state and output of the present
# module equal to the plain one's. The bad case, with one condition
# dropped, must fail the same proof.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/equiv
mkdir -p "$out"
command -v yosys > /dev/null || { echo "FAIL equiv: yosys not found"; exit 1; }

# prove GOLD_FILE GATE_FILE GATE_MODULE TAG: 0 when proven, 1 otherwise
prove() {
  local gold=$1 gate=$2 module=$3 tag=$4
  cat > "$out/$tag.ys" <<YS
read_slang $gold $gate --top dbf_stream_in_plain --top $module
proc
opt_clean
async2sync
equiv_make dbf_stream_in_plain $module equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct
equiv_status -assert
YS
  if ! timeout 600 yosys -q -l "$out/$tag.log" "$out/$tag.ys" > /dev/null 2>&1; then
    return 1
  fi
  grep -q "Equivalence successfully proven" "$out/$tag.log"
}

plain=tests/cases/equiv/dbf_stream_in_plain.sv
status=0
if prove $plain rtl/top/dbf_stream_in.sv dbf_stream_in present; then
  echo "PASS equiv: dbf_stream_in equals its plain RTL ($(grep -o '[0-9]* are proven' $out/present.log))"
else
  echo "FAIL equiv: dbf_stream_in not proven equal to its plain RTL (see $out/present.log)"
  status=1
fi
if prove $plain tests/cases/equiv/dbf_stream_in_bad.sv dbf_stream_in_bad bad; then
  echo "FAIL equiv: the bad case was proven equal"
  status=1
elif grep -q "unproven" "$out/bad.log"; then
  echo "PASS equiv: the bad case fails ($(grep -o '[0-9]* are unproven' $out/bad.log | tail -1))"
else
  echo "FAIL equiv: the bad case did not reach a verdict (see $out/bad.log)"
  status=1
fi
exit $status
