#!/usr/bin/env bash
# ============================================================================
# reset.sh -- four-state reset simulation of the top netlist
# ============================================================================
set -uo pipefail

check="GATE RESET"
source "$(dirname "$0")/common.sh"

pair=$repo/build/dbf_pair/final.v
top=$repo/build/dbf_top/final.v
case_file=""
out_root=$repo/build/gate
plusargs=""
name=reset
while [ $# -gt 0 ]; do
  case $1 in
    --pair)     pair=$2; shift 2 ;;
    --top)      top=$2; shift 2 ;;
    --out)      out_root=$2; shift 2 ;;
    --case)     case_file=$2; name=$(basename "$2" .case); shift 2 ;;
    --no-reset) plusargs="+no_reset"; name=reset_never; shift ;;
    *)          fail "unknown argument $1 (--pair FILE --top FILE --case FILE --no-reset --out DIR)" ;;
  esac
done

need_file "$pair" "partition netlist"
need_file "$top" "top netlist"

out=$out_root/$name
rm -rf "$out"
mkdir -p "$out"
pair_label=$(label "$pair")
top_label=$(label "$top")
pair=$(snapshot "$pair" "$out" pair) || fail "cannot copy $pair"
top=$(snapshot "$top" "$out" top) || fail "cannot copy $top"
prepare_cells "$out"
prepare_fault_package "$out"
[ -n "$case_file" ] && apply_case "$(absolute "$case_file")" "$out"

start=$SECONDS
set_scan_width "$top"
compile "$out" -I "$gate" -DTOP_SCAN_WIDTH="$scan_width" -s reset_tb $macros $cells "$top" "$pair" "$gate/reset_tb.sv"
timeout 600 vvp -n "$out/sim.vvp" $plusargs > "$out/sim.log" 2>&1
grep -v "\$finish called" "$out/sim.log"
result=$(grep "^RESET \(PASS\|FAIL\)" "$out/sim.log")
[ -n "$result" ] || fail "simulation gave no result (time-out or crash), see $out/sim.log"
[[ $result == "RESET PASS"* ]] || fail "${result#RESET FAIL }"
echo "$check PASS ${result#RESET PASS } (netlists $top_label and $pair_label, $((SECONDS - start)) s)"
