#!/usr/bin/env bash
# ============================================================================
# power_cases.sh -- bad and good inputs of the power scripts
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# Every case folder holds an expect file: the exit code, then a line that
# the output must contain.
scratch=$(mktemp -d)
trap 'rm -rf $scratch' EXIT
misses=0
cases=0

for case in tests/cases/power/{ratios,windows,saif,access,slots}/*/; do
  kind=$(basename $(dirname $case))
  read expected_code expected_line < $case/expect
  case $kind in
    ratios)  output=$(python3 scripts/power_ratios.py $case 2>&1) ;;
    windows)
      waiver=
      [ -f $case/waiver ] && waiver=$(cat $case/waiver)
      rm -f $scratch/slots
      output=$(POWER_WAIVE_ERRORS="$waiver" python3 scripts/power_windows.py $case --slots $scratch/slots 2>&1 \
               && cat $scratch/slots)
      ;;
    saif)
      read from to < $case/window
      output=$(python3 scripts/power_saif.py $case/dump.saif $case/start.saif $scratch/out.saif $from $to 2>&1)
      ;;
    access)
      read from to < $case/window
      output=$(python3 scripts/power_access.py $case/counts $case/report $from $to 2>&1)
      ;;
    slots)   output=$(python3 scripts/power_slots.py $case 2>&1) ;;
  esac
  code=$?
  cases=$((cases + 1))
  if [ $code = $expected_code ] && grep -qF -- "$expected_line" <<< "$output"; then
    verdict=PASS
  else
    verdict=FAIL
    misses=$((misses + 1))
  fi
  echo "POWER_CASE $kind/$(basename $case) exit $code, expected $expected_code: $verdict"
  grep -E "^(RATIO|POWER_ERROR)" <<< "$output" | sed 's/^/    /'
done

if [ $cases = 0 ] || [ $misses != 0 ]; then
  echo "POWER_CASES FAIL $misses of $cases cases did not end as expected"
  exit 1
fi
echo "POWER_CASES PASS $cases cases"
