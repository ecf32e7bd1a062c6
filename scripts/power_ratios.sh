#!/usr/bin/env bash
# ============================================================================
# power_ratios.sh -- workload power of the block and the two ratios
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "POWER_ERROR $*" >&2
  exit 2
}

# A folder of reports given with --reports is checked as it stands
if [ "${1:-}" = "--reports" ]; then
  [ -n "${2:-}" ] || fail "--reports needs a folder"
  exec python3 scripts/power_ratios.py "$2"
fi

# ----------------------------------------------------------------------------
# Stage and parasitics
# ----------------------------------------------------------------------------

stage=${POWER_STAGE:-auto}
if [ "$stage" = auto ]; then
  for candidate in final mixed cts synth; do
    if [ -f build/power/$candidate/windows ]; then
      stage=$candidate
      break
    fi
  done
fi
out=${POWER_OUT:-build/power/$stage}
[ -f $out/netlists ] && [ -f $out/windows ] || fail "no activity in $out, run tests/power/build.sh first"
read pair_netlist top_netlist netlist_hash < $out/netlists
[ "$(cat $pair_netlist $top_netlist | sha256sum | cut -c1-16)" = "$netlist_hash" ] \
  || fail "netlists changed since the activity in $out was dumped"

# Routed levels give the SPEF that is handed off with final.v. Before
# routing the parasitics are placement estimates of the clock tree
# databases, and synthesis netlists have none.
placement_spef() {
  local level=$1
  [ -f build/$level/4_cts.odb ] || fail "missing build/$level/4_cts.odb"
  POWER_LEVEL=$level POWER_DB=build/$level/4_cts.odb POWER_SPEF=$out/$level.placement.spef \
    openroad -no_init -exit scripts/power_parasitics.tcl > $out/$level.parasitics.log 2>&1
  grep -q POWER_PARASITICS_DONE $out/$level.parasitics.log || fail "parasitics of $level, see $out/$level.parasitics.log"
}

pair_spef=
top_spef=
propagated=1
case $stage in
  final)
    pair_spef=${POWER_PAIR_SPEF:-build/dbf_pair/5_hold.spef}
    top_spef=${POWER_TOP_SPEF:-build/dbf_top/5_ant.spef}
    ;;
  mixed)
    pair_spef=${POWER_PAIR_SPEF:-build/dbf_pair/5_hold.spef}
    placement_spef dbf_top
    top_spef=$out/dbf_top.placement.spef
    ;;
  cts)
    placement_spef dbf_pair
    placement_spef dbf_top
    pair_spef=$out/dbf_pair.placement.spef
    top_spef=$out/dbf_top.placement.spef
    ;;
  synth)
    propagated=0
    ;;
esac

# ----------------------------------------------------------------------------
# One power run per workload
# ----------------------------------------------------------------------------

# One thread per STA session, at most POWER_THREADS sessions at once
threads=${POWER_THREADS:-4}
for workload in full_load partial_load idle; do
  [ -f $out/$workload.saif ] || fail "missing $out/$workload.saif"
done
export POWER_PAIR_NETLIST=$pair_netlist POWER_TOP_NETLIST=$top_netlist \
  POWER_PAIR_SPEF=$pair_spef POWER_TOP_SPEF=$top_spef POWER_PROPAGATED=$propagated
printf "%s\n" full_load partial_load idle | xargs -P $threads -I{} sh -c \
  "POWER_WORKLOAD={} POWER_ACTIVITY=$out/{}.saif POWER_REPORT=$out/{}.power \
   sta -no_init -threads 1 -exit scripts/power_estimate.tcl > $out/{}.sta.log 2>&1" || true
for workload in full_load partial_load idle; do
  grep -q "^POWER_DONE $workload" $out/$workload.sta.log || fail "power run of $workload, see $out/$workload.sta.log"
done

# SRAM accesses counted over each window
while read workload from to; do
  python3 scripts/power_access.py $out/$workload.counts $out/$workload.power $from $to > $out/$workload.access \
    || fail "SRAM count of $workload"
done < $out/windows

set +e
python3 scripts/power_ratios.py $out > $out/ratios.txt
code=$?
set -e
waived=$(grep -c "^POWER_WAIVED" $out/waived || true)
if [ "$waived" != 0 ]; then
  echo "POWER_WAIVED $waived bench errors, listed in $out/waived" >> $out/ratios.txt
fi
grep "^POWER_NOTE" $out/waived >> $out/ratios.txt || true
cat $out/ratios.txt

[ "${POWER_REPORTS:-0}" = 1 ] || exit $code
python3 scripts/power_reports.py $out > $out/reports.txt || fail "workload reports, see $out/reports.txt"
cat $out/reports.txt

# ----------------------------------------------------------------------------
# One power run per slot, for the reports
# ----------------------------------------------------------------------------

[ -s $out/slots ] || fail "no slots in $out, run tests/power/build.sh again"
while read workload index from to; do
  [ -f $out/$workload.slot$index.saif ] || fail "missing $out/$workload.slot$index.saif"
done < $out/slots
awk '{print $1 ".slot" $2}' $out/slots | xargs -P $threads -I{} sh -c \
  "POWER_WORKLOAD={} POWER_ACTIVITY=$out/{}.saif POWER_REPORT=$out/{}.power \
   sta -no_init -threads 1 -exit scripts/power_estimate.tcl > $out/{}.sta.log 2>&1" || true
while read workload index from to; do
  name=$workload.slot$index
  grep -q "^POWER_DONE $name" $out/$name.sta.log || fail "power run of $name, see $out/$name.sta.log"
  python3 scripts/power_access.py $out/$name.counts $out/$name.power $from $to > $out/$name.access \
    || fail "SRAM count of $name"
done < $out/slots
python3 scripts/power_slots.py $out > $out/slots.txt || { cat $out/slots.txt; fail "slot power, see $out/slots.txt"; }
cat $out/slots.txt
exit $code
