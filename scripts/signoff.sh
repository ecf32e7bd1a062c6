#!/usr/bin/env bash
# ============================================================================
# signoff.sh -- full rebuild to GDS, sign-off runs and own checks
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
threads=${THREADS:-4}
# The release runs compare their figures with runs/signoff.csv and refuse
# --record (the release run R14 stopped on it): after a change that moves
# them, renew the file in a sign-off run of its own and commit it first.
log_dir=build/signoff_logs
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 20 "$log_dir/$name.log" | sed 's/^/        /'
  fi
}

# A level's run counts when its verdict is PASS; OPEN is reported as a miss
verdict() {
  signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF PASS'
}

# Build
step build        make synth final handoff THREADS="$threads"

# Sign-off command with the release bars, partition first. The two runs
# write under build/signoff and the own checks below under their own
# folders, and neither reads what the other writes, so they go side by
# side once the build is done: one after the other they took 45 and 35
# minutes in run R22. The sign-off track keeps its own counts and hands
# them over in a file; a track that leaves no file counts as a failure.
track_result="$log_dir/signoff_track.result"
rm -f "$track_result"
(
  passed=0
  failed=0
  failures=()
  step signoff_pair verdict signoff/dbf_pair.toml --release --out build/signoff/dbf_pair -j "$threads"
  step signoff_top  verdict signoff/dbf_top.toml  --release --out build/signoff/dbf_top  -j "$threads"
  echo "$passed $failed ${failures[*]}" > "$track_result"
) &
track=$!

# The clock report reads only the routed databases and took 4,057 s of
# R29's 6,060 s of checks, so it gets a track of its own as well
clock_result="$log_dir/clock_track.result"
rm -f "$clock_result"
(
  passed=0
  failed=0
  failures=()
  step clocks make clock_report
  echo "$passed $failed ${failures[*]}" > "$clock_result"
) &
clock_track=$!

# The kit's antenna ratios and TopMetal2 wide-line space on the top's GDS,
# which sign-off does not read: over half an hour, so in a track of its own
kit_result="$log_dir/kit_track.result"
rm -f "$kit_result"
(
  passed=0
  failed=0
  failures=()
  step kit_rules make kit_rules THREADS="$threads"
  echo "$passed $failed ${failures[*]}" > "$kit_result"
) &
kit_track=$!

# Own checks on the routed databases and final netlists
step equiv        make equiv
step floorplan    make check_floorplan check_floorplan_fault
step diodes       make check_diodes check_diodes_fault
step kit_cases    make kit_rules_cases
step gate         make gate
step gate_cases   make gate-cases
step outline      make outline_report
step flat_timing  make flat_timing
step views        make view_check
step timing_cases make timing_faults
step power        make power-ratios
step power_cases  make power-ratios-faults

# Counts of a track, or a failure when it left no file
collect() {
  local name=$1 result=$2
  local track_passed track_failed track_failures
  if [ -s "$result" ]; then
    read -r track_passed track_failed track_failures < "$result"
    passed=$((passed + track_passed))
    failed=$((failed + track_failed))
    if [ -n "${track_failures:-}" ]; then
      failures+=($track_failures)
    fi
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name: it left no result in $result"
  fi
}

wait "$track"
collect signoff_track "$track_result"
wait "$clock_track"
collect clock_track "$clock_result"
wait "$kit_track"
collect kit_track "$kit_result"

echo "signoff: $passed passed, $failed failed ${failures[*]}"
[ "$failed" -eq 0 ]
