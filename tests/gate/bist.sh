#!/usr/bin/env bash
# ============================================================================
# bist.sh -- memory BIST simulation of the top netlist
# ============================================================================
set -uo pipefail

check="GATE BIST"
source "$(dirname "$0")/common.sh"

pair=$repo/build/dbf_pair/final.v
top=$repo/build/dbf_top/final.v
fault_files=()
case_file=""
out_root=$repo/build/gate
name=bist
jobs=3
while [ $# -gt 0 ]; do
  case $1 in
    --pair)  pair=$2; shift 2 ;;
    --top)   top=$2; shift 2 ;;
    --fault) fault_files+=("$2"); shift 2 ;;
    --case)  case_file=$2; name=$(basename "$2" .case); shift 2 ;;
    --out)   out_root=$2; shift 2 ;;
    --jobs)  jobs=$2; shift 2 ;;
    *)       fail "unknown argument $1 (--pair FILE --top FILE --fault FILE ... --case FILE --out DIR --jobs N)" ;;
  esac
done
[ ${#fault_files[@]} -gt 0 ] || fault_files=("$repo/tests/cases/gate/bist_fault.case")
[[ $jobs =~ ^[1-9][0-9]*$ ]] || fail "--jobs $jobs is not a count"

need_file "$pair" "partition netlist"
need_file "$top" "top netlist"
for fault_file in "${fault_files[@]}"; do
  need_file "$fault_file" "fault case"
done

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

# ----------------------------------------------------------------------------
# Macros and their watchers
# ----------------------------------------------------------------------------

python3 "$gate/netlist.py" macros "$top" "$pair" > "$out/macros.txt" 2>&1 ||
  fail "macro list: $(tail -n 1 "$out/macros.txt")"
count=$(wc -l < "$out/macros.txt")
[ "$count" -eq 16 ] || fail "$count SRAM macros in the netlists, expected 16"
python3 "$gate/netlist.py" watchers "$out/macros.txt" --out "$out/watchers.svh" > "$out/watchers.log" 2>&1 ||
  fail "watchers: $(tail -n 1 "$out/watchers.log")"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# Kinds 1, 2 and 4 are those of the bench package. The complement write is
# planted by the watchers.
runs=(clean)
declare -A plusargs=([clean]="+fault_kind=0")
for fault_file in "${fault_files[@]}"; do
  run=$(basename "$fault_file" .case)
  kind=$(case_value "$fault_file" kind)
  macro=$(case_value "$fault_file" macro)
  number=$(case_value "$fault_file" number)
  address=$(case_value "$fault_file" address)
  bit=$(case_value "$fault_file" bit)
  element=$(case_value "$fault_file" element)
  elements=$(case_value "$fault_file" elements)
  case $kind in
    stuck0)     kind_code=1 ;;
    stuck1)     kind_code=2 ;;
    slow_write) kind_code=4 ;;
    complement) kind_code=5 ;;
    *)          fail "fault kind '$kind' in $fault_file is not stuck0, stuck1, slow_write or complement" ;;
  esac
  [[ $number =~ ^[0-9]+$ && $bit =~ ^[0-9]+$ && $address =~ ^(0x[0-9a-fA-F]+|[0-9]+)$ ]] ||
    fail "number, address or bit missing in $fault_file"
  [[ $element =~ ^[0-7]$ && $elements =~ ^[0-7]+$ ]] ||
    fail "element or elements missing in $fault_file"
  instance=$(awk -v want="$macro" '{ path = $1; gsub("/", ".", path) } path == want { print $1 }' "$out/macros.txt")
  [ "$(echo "$instance" | grep -c .)" -eq 1 ] || fail "macro $macro not found once in the netlists"
  [ -z "${plusargs[$run]:-}" ] || fail "two fault cases named $run"
  runs+=("$run")
  plusargs[$run]="+fault_kind=$kind_code +fault_name=$kind +fault_instance=$instance +fault_macro=$number"
  plusargs[$run]+=" +fault_address=$((address)) +fault_bit=$bit +fault_element=$element +fault_elements=$elements"
done

# ----------------------------------------------------------------------------
# Simulation, one run of the BIST per process
# ----------------------------------------------------------------------------

start=$SECONDS
set_scan_width "$top"
compile "$out" -I "$gate" -I "$out" -DTOP_SCAN_WIDTH="$scan_width" -s bist_tb $macros $cells "$top" "$pair" \
  "$gate/bist_watch.sv" "$gate/bist_tb.sv"

for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  mkdir -p "$out/$run"
  timeout 1200 vvp -n "$out/sim.vvp" ${plusargs[$run]} > "$out/$run/sim.log" 2>&1 &
done
wait

summary=()
failures=()
for run in "${runs[@]}"; do
  echo "-- $run"
  grep -v "\$finish called" "$out/$run/sim.log"
  result=$(grep "^BIST \(PASS\|FAIL\)" "$out/$run/sim.log")
  if [[ $result == "BIST PASS"* ]]; then
    summary+=("$run: ${result#BIST PASS }")
  else
    failures+=("$run: ${result:-no result (time-out or crash), see $out/$run/sim.log}")
  fi
done

[ ${#failures[@]} -eq 0 ] || fail "$(printf '%s; ' "${failures[@]}" | sed 's/; $//')"
echo "$check PASS ${#runs[@]} runs (netlists $top_label and $pair_label, $((SECONDS - start)) s)"
printf '  %s\n' "${summary[@]}"
