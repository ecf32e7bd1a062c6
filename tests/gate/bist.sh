#!/usr/bin/env bash
# ============================================================================
# bist.sh -- memory BIST simulation of the top netlist
# ============================================================================
set -uo pipefail

check="GATE BIST"
source "$(dirname "$0")/common.sh"

pair=$repo/build/dbf_pair/final.v
top=$repo/build/dbf_top/final.v
fault_file=$repo/tests/cases/gate/bist_fault.case
case_file=""
name=bist
while [ $# -gt 0 ]; do
  case $1 in
    --pair)  pair=$2; shift 2 ;;
    --top)   top=$2; shift 2 ;;
    --fault) fault_file=$2; shift 2 ;;
    --case)  case_file=$2; name=$(basename "$2" .case); shift 2 ;;
    *)       fail "unknown argument $1 (--pair FILE --top FILE --fault FILE --case FILE)" ;;
  esac
done

need_file "$pair" "partition netlist"
need_file "$top" "top netlist"
need_file "$fault_file" "fault case"

out=$repo/build/gate/$name
rm -rf "$out"
mkdir -p "$out"
pair_label=$(label "$pair")
top_label=$(label "$top")
pair=$(snapshot "$pair" "$out" pair) || fail "cannot copy $pair"
top=$(snapshot "$top" "$out" top) || fail "cannot copy $top"
prepare_cells "$out"
prepare_fault_package "$out"
[ -n "$case_file" ] && apply_case "$(absolute "$case_file")" "$out"

# ----------------------------------------------------------------------------
# Fault and the macro that holds it
# ----------------------------------------------------------------------------

kind=$(case_value "$fault_file" kind)
macro=$(case_value "$fault_file" macro)
number=$(case_value "$fault_file" number)
address=$(case_value "$fault_file" address)
bit=$(case_value "$fault_file" bit)
case $kind in
  stuck0) kind_code=1 ;;
  stuck1) kind_code=2 ;;
  *)      fail "fault kind '$kind' in $fault_file is not stuck0 or stuck1" ;;
esac
[[ $number =~ ^[0-9]+$ && $bit =~ ^[0-9]+$ && $address =~ ^(0x[0-9a-fA-F]+|[0-9]+)$ ]] ||
  fail "number, address or bit missing in $fault_file"

python3 "$gate/netlist.py" macros "$top" "$pair" > "$out/macros.txt" 2>&1 ||
  fail "macro list: $(tail -n 1 "$out/macros.txt")"
count=$(wc -l < "$out/macros.txt")
[ "$count" -eq 16 ] || fail "$count SRAM macros in the netlists, expected 16"
instance=$(awk -v want="$macro" '{ path = $1; gsub("/", ".", path) } path == want { print $1 }' "$out/macros.txt")
[ "$(echo "$instance" | grep -c .)" -eq 1 ] || fail "macro $macro not found once in the netlists"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

start=$SECONDS
compile "$out" -I "$gate" -s bist_tb $macros $cells "$top" "$pair" "$gate/bist_tb.sv"
timeout 1200 vvp -n "$out/sim.vvp" +fault_instance="$instance" +fault_kind=$kind_code \
  +fault_address=$((address)) +fault_bit="$bit" +fault_macro="$number" > "$out/sim.log" 2>&1
grep -v "\$finish called" "$out/sim.log"
result=$(grep "^BIST \(PASS\|FAIL\)" "$out/sim.log")
[ -n "$result" ] || fail "simulation gave no result (time-out or crash), see $out/sim.log"
[[ $result == "BIST PASS"* ]] || fail "${result#BIST FAIL }"
echo "$check PASS ${result#BIST PASS } (netlists $top_label and $pair_label, $((SECONDS - start)) s)"
