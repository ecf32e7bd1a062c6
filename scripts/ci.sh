#!/usr/bin/env bash
# ============================================================================
# ci.sh -- checks run on every landing
# ============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 20 "build/ci/$name.log" | sed 's/^/        /'
  fi
}

# A sign-off run passes here when its verdict is PASS or PARTIAL
signoff_step() {
  signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|PARTIAL)'
}

# Model and schedule
step model       make model-check

# Unit tests of the datapath, register and BIST units
step unit        make unit

# The restructured stream input proven equal to its plain RTL
step equiv       make equiv

# Power ratio check on its bad cases
step power_cases make power-ratios-faults

# Bench, mutants and coverage of the RTL (coverage from RTL freeze on)
step bench_top   signoff_step signoff/dbf_top.toml  --only lock,design,bench,mutants,coverage --out build/signoff/ci_top  -j 8
step bench_pair  signoff_step signoff/dbf_pair.toml --only lock,design,bench,coverage --out build/signoff/ci_pair -j 8

# Synthesis and the partition through global placement
step synth       make synth
step place_pair  make dbf_pair_place THREADS=8
step floorplan   make check_floorplan check_floorplan_fault
step kit_cases   make kit_rules_cases

# Constraints of every level
step early_pair  signoff_step signoff/dbf_pair.toml --early build/dbf_pair/3_place.odb --out build/signoff/ci_early_pair
step early_top   signoff_step signoff/dbf_top.toml  --early build/dbf_top/synth.v       --out build/signoff/ci_early_top

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
