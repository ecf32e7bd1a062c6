#!/usr/bin/env bash
# ============================================================================
# run.sh -- scripts/kit_rules.sh on its small cases: each bad case must
# fail with a miss (exit 1), each good case must pass
# ============================================================================
set -uo pipefail
repo=$(cd "$(dirname "$0")/../../.." && pwd)
out=$repo/build/kit_rules_cases
rm -rf "$out"
mkdir -p "$out"
"${PYTHON_EXE:-python3}" "$repo/tests/cases/kit_rules/make_cases.py" "$out" || exit 2
failures=0
for case in antenna_bad antenna_good tm2_wide_bad tm2_narrow_bad tm2_good; do
  mode=${case%%_*}
  want=$([[ $case == *_bad ]] && echo 1 || echo 0)
  "$repo/scripts/kit_rules.sh" "$mode" "$out/$case.gds" case_top "$out/$case" > "$out/$case.log" 2>&1
  got=$?
  if [ "$got" -eq "$want" ]; then
    echo "ok    $case: exit $got"
  else
    echo "FAIL  $case: exit $got, expected $want"
    tail -n 5 "$out/$case.log"
    failures=$((failures + 1))
  fi
done
[ "$failures" -eq 0 ]
