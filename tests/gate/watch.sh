#!/usr/bin/env bash
# ============================================================================
# watch.sh -- complement write fault of the BIST watcher on one bank
# ============================================================================
set -uo pipefail

check="GATE WATCH"
source "$(dirname "$0")/common.sh"

out_root=$repo/build/gate
name=watch
hold=1
while [ $# -gt 0 ]; do
  case $1 in
    --out)     out_root=$2; shift 2 ;;
    --no-hold) hold=0; name=watch_no_hold; shift ;;
    *)         fail "unknown argument $1 (--out DIR --no-hold)" ;;
  esac
done

out=$out_root/$name
rm -rf "$out"
mkdir -p "$out"
prepare_fault_package "$out"

python3 "$gate/netlist.py" watchers "$repo/tests/cases/gate/watch_macros.txt" --count 1 \
  --out "$out/watchers.svh" > "$out/watchers.log" 2>&1 || fail "watchers: $(tail -n 1 "$out/watchers.log")"

# Without the hold block the watcher sees the fault but the bank never has it
if [ "$hold" -eq 0 ]; then
  sed -i '/hold_count)$/,/hold_word;$/d' "$out/watchers.svh"
fi

compile "$out" -I "$out" -s watch_tb $macros "$gate/bist_watch.sv" "$gate/watch_tb.sv"
timeout 60 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
grep -v "\$finish called" "$out/sim.log"
result=$(grep "^WATCH \(PASS\|FAIL\)" "$out/sim.log")
[ -n "$result" ] || fail "simulation gave no result (time-out or crash), see $out/sim.log"
[[ $result == "WATCH PASS"* ]] || fail "${result#WATCH FAIL }"
echo "$check PASS ${result#WATCH PASS }"
