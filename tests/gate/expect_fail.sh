#!/usr/bin/env bash
# ============================================================================
# expect_fail.sh -- runs a check on a bad case, which must fail
# ============================================================================
set -uo pipefail

# usage: expect_fail.sh CASE COMMAND...
# Every "expect" line of the case, also behind a comment mark, is an extended
# regular expression that some line of the output must match.
case_file=$1
shift
name=$(basename "$case_file" .case)
[ -f "$case_file" ] || { echo "GATE CASE FAIL $name: case not found: $case_file"; exit 1; }
mapfile -t patterns < <(awk '{ sub(/^(\/\/|#) */, "") } $1 == "expect" { $1 = ""; sub(/^ +/, ""); print }' "$case_file")
[ ${#patterns[@]} -gt 0 ] || { echo "GATE CASE FAIL $name: no expect line in $case_file"; exit 1; }

log=$(mktemp)
"$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

missing=()
for pattern in "${patterns[@]}"; do
  grep -Eq -- "$pattern" "$log" || missing+=("$pattern")
done
rm -f "$log"

if [ "$status" -eq 0 ]; then
  echo "GATE CASE FAIL $name: the check passed on the bad case"
  exit 1
fi
if [ ${#missing[@]} -gt 0 ]; then
  echo "GATE CASE FAIL $name: the check failed, but not as expected (no line matches: ${missing[*]})"
  exit 1
fi
echo "GATE CASE PASS $name: the check failed as expected (exit $status)"
