#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh -- flat timing in every mode and corner
# ============================================================================
set -uo pipefail

# Run as: scripts/flat_timing.sh [-j sessions] [mode ...]   (FLAT_* paths pass through)
cd "$(dirname "$0")/.."
jobs=2
while getopts "j:h" option; do
  case $option in
    j) jobs=$OPTARG ;;
    *) echo "usage: scripts/flat_timing.sh [-j sessions] [mode ...]"; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
modes=("${@:-func shift bist}")
read -r -a modes <<< "${modes[*]}"
corners=(slow fast)

out=${FLAT_OUT:-build/timing/flat}
mkdir -p "$out"

# One corner a session, because the port budgets of the SDC count from the
# mean clock arrival, which differs by corner.
run_session() {
  local mode=$1 corner=$2
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORT=$out/${mode}_$corner.rpt \
    sta -no_init -threads 1 -exit scripts/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1
  echo $? > "$out/${mode}_$corner.status"
}

rm -f "$out"/*.status
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run_session "$mode" "$corner" &
  done
done
wait

# Summary
printf "%-6s %-5s %9s %9s %9s %9s %7s %7s  %s\n" mode corner "setup WNS" "TNS" "hold WNS" "TNS" unannot uncons result
failed=0
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    log=$out/${mode}_$corner.log
    status=$(cat "$out/${mode}_$corner.status" 2>/dev/null || echo none)
    line=$(grep '^SUMMARY' "$log" 2>/dev/null | tail -n 1)
    if [ -n "$line" ]; then
      read -r _ _ _ _ setup_wns setup_tns _ hold_wns hold_tns _ unannotated _ unconstrained verdict <<< "$line"
    else
      setup_wns=- setup_tns=- hold_wns=- hold_tns=- unannotated=- unconstrained=- verdict="NO RESULT"
    fi
    if [ "$status" != 0 ] || [ "$verdict" != PASS ]; then
      failed=$((failed + 1))
      [ "$verdict" = PASS ] && verdict="FAIL (exit $status)"
    fi
    printf "%-6s %-5s %9s %9s %9s %9s %7s %7s  %s\n" "$mode" "$corner" "$setup_wns" "$setup_tns" \
      "$hold_wns" "$hold_tns" "$unannotated" "$unconstrained" "$verdict"
    if [ "$verdict" != PASS ]; then
      grep -E '^(FAIL|ERROR)' "$log" | head -n 5 | sed 's/^/    /'
    fi
  done
done

# Failing paths by class, from every session that got that far
echo
echo "Failing paths by class (slack in ns)"
printf "%-6s %-5s %-6s %-10s %9s %7s %9s\n" mode corner check class endpoints paths worst
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    lines=$(grep '^CLASS' "$out/${mode}_$corner.log" 2>/dev/null)
    if [ -z "$lines" ]; then
      printf "%-6s %-5s %s\n" "$mode" "$corner" "no classification"
      continue
    fi
    while read -r _ _ _ check class endpoints paths worst; do
      printf "%-6s %-5s %-6s %-10s %9s %7s %9s\n" "$mode" "$corner" "$check" "$class" "$endpoints" "$paths" "$worst"
    done <<< "$lines"
  done
done
echo

# Mean clock arrival behind the top's port budgets, over the top's own
# registers, with the mean over every register beside it
echo "Port budget reference (mean clock arrival in ns, registers reached)"
printf "%-6s %-5s %-9s %8s %6s %8s %6s %7s  %s\n" mode corner clock "top own" regs every regs delays "reference pin"
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    lines=$(grep '^REFERENCE' "$out/${mode}_$corner.log" 2>/dev/null)
    if [ -z "$lines" ]; then
      printf "%-6s %-5s %s\n" "$mode" "$corner" "no reference"
      continue
    fi
    while read -r _ _ _ clock own own_count every every_count delays pin; do
      printf "%-6s %-5s %-9s %8s %6s %8s %6s %7s  %s\n" "$mode" "$corner" "$clock" "$own" "$own_count" \
        "$every" "$every_count" "$delays" "$pin"
    done <<< "$lines"
  done
done
echo

if [ "$failed" -gt 0 ]; then
  echo "flat_timing: $failed of $(( ${#modes[@]} * ${#corners[@]} )) sessions failed, logs in $out"
  exit 1
fi
echo "flat_timing: all sessions passed, logs in $out"
