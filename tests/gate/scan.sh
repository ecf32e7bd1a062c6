#!/usr/bin/env bash
# ============================================================================
# scan.sh -- scan shift simulation of the partition and top netlists
# ============================================================================
set -uo pipefail

check="GATE SCAN"
source "$(dirname "$0")/common.sh"

pair=$repo/build/dbf_pair/final.v
top=$repo/build/dbf_top/final.v
levels="pair top"
case_file=""
out_root=$repo/build/gate
while [ $# -gt 0 ]; do
  case $1 in
    --pair)  pair=$2; shift 2 ;;
    --top)   top=$2; shift 2 ;;
    --level) levels=$2; shift 2 ;;
    --out)   out_root=$2; shift 2 ;;
    --case)  case_file=$2; shift 2 ;;
    *)       fail "unknown argument $1 (--pair FILE --top FILE --level pair|top --case FILE --out DIR)" ;;
  esac
done

need_file "$pair" "partition netlist"
if [[ $levels == *top* ]]; then
  need_file "$top" "top netlist"
fi

name=scan
[ -n "$case_file" ] && name=$(basename "$case_file" .case)
out=$out_root/$name
rm -rf "$out"
mkdir -p "$out"
pair_label=$(label "$pair")
top_label=$(label "$top")
pair=$(snapshot "$pair" "$out" pair) || fail "cannot copy $pair"
if [[ $levels == *top* ]]; then
  top=$(snapshot "$top" "$out" top) || fail "cannot copy $top"
fi
prepare_cells "$out"
prepare_fault_package "$out"
[ -n "$case_file" ] && apply_case "$(absolute "$case_file")" "$out"

# ----------------------------------------------------------------------------
# One run per level
# ----------------------------------------------------------------------------

summary=()
failures=()
for level in $levels; do
  run=$out/$level
  mkdir -p "$run"
  start=$SECONDS
  if [ "$level" = top ]; then
    netlists="$top $pair"
    defines="-DSCAN_TOP"
    names="$top_label and $pair_label"
  else
    netlists="$pair"
    defines=""
    names="$pair_label"
  fi

  if ! python3 "$gate/netlist.py" chains $netlists --out "$run/chains.txt" > "$run/chains.log" 2>&1; then
    cat "$run/chains.log"
    failures+=("$level: $(tail -n 1 "$run/chains.log")")
    continue
  fi
  cat "$run/chains.log"
  width=$(grep -c '^chain' "$run/chains.txt")

  compile "$run" -DSCAN_WIDTH="$width" $defines -s scan_tb $macros $cells $netlists "$gate/scan_tb.sv"
  timeout 600 vvp -n "$run/sim.vvp" +chains="$run/chains.txt" > "$run/sim.log" 2>&1
  grep -v "^VCD\|\$finish called" "$run/sim.log"
  result=$(grep "^SCAN \(PASS\|FAIL\)" "$run/sim.log")
  if [[ $result == "SCAN PASS"* ]]; then
    summary+=("$level ${result#SCAN PASS } ($names, $((SECONDS - start)) s)")
  else
    failures+=("$level: ${result:-no result, see $run/sim.log} ($names)")
  fi
done

[ ${#failures[@]} -eq 0 ] || fail "$(printf '%s; ' "${failures[@]}" | sed 's/; $//')"
echo "$check PASS $(printf '%s; ' "${summary[@]}" | sed 's/; $//')"
