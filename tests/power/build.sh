#!/usr/bin/env bash
# ============================================================================
# build.sh -- netlist bench runs and activity dumps of the workloads
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "POWER_ERROR $*" >&2
  exit 1
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# final.v of both levels once routed, else the routed partition under the
# top's clock tree netlist (mixed), else both clock tree netlists, else
# synthesis. POWER_STAGE=synth|cts|mixed|final picks one.
stage=${POWER_STAGE:-auto}
if [ "$stage" = auto ]; then
  if [ -f build/dbf_pair/final.v ] && [ -f build/dbf_top/final.v ]; then
    stage=final
  elif [ -f build/dbf_pair/final.v ] && [ -f build/dbf_top/4_cts.v ]; then
    stage=mixed
  elif [ -f build/dbf_pair/4_cts.v ] && [ -f build/dbf_top/4_cts.v ]; then
    stage=cts
  else
    stage=synth
  fi
fi
case $stage in
  synth) pair_name=synth.v; top_name=synth.v ;;
  cts)   pair_name=4_cts.v; top_name=4_cts.v ;;
  mixed) pair_name=final.v; top_name=4_cts.v ;;
  final) pair_name=final.v; top_name=final.v ;;
  *)     fail "unknown POWER_STAGE $stage" ;;
esac
pair_netlist=${POWER_PAIR_NETLIST:-build/dbf_pair/$pair_name}
top_netlist=${POWER_TOP_NETLIST:-build/dbf_top/$top_name}
for netlist in $pair_netlist $top_netlist; do
  [ -f $netlist ] || fail "missing $netlist"
done

out=${POWER_OUT:-build/power/$stage}
mkdir -p $out
echo "$pair_netlist $top_netlist $(cat $pair_netlist $top_netlist | sha256sum | cut -c1-16)" > $out/netlists
period_ns=8.333
threads=${POWER_THREADS:-4}

# The sign-off's power run seeds the bench with 1. The same seed gives the
# same source timing, so the full-load window is the sign-off's own.
seed=+verilator+seed+1

# ----------------------------------------------------------------------------
# Cell models and bench build
# ----------------------------------------------------------------------------

# Kit cells come from the typical Liberty, the clock gate from cells.sv
cell_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[ -f $cell_lib ] || fail "missing $cell_lib"

sources="tests/power/cells.sv tb/dbf_tb_pkg.sv tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
  tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv $pair_netlist $top_netlist tb/dbf_tb.sv tests/power/power_dump.sv tests/power/power_access.sv"

# Slow (start-up and trace declaration) files stay at -O0. At -O1 each of
# them takes minutes on a netlist of this size.
flags="--binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style
  -Wno-UNOPTFLAT -Wno-MULTITOP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN --timescale 1ns/1ps"
stamp=$(echo $flags | cat - $cell_lib $sources | sha256sum | cut -c1-16)

if [ ! -x $out/obj/bench ] || [ "$(cat $out/bench.stamp 2>/dev/null)" != "$stamp" ]; then
  rm -rf $out/obj $out/bench.stamp
  TMPDIR=/tmp yosys -q -l $out/cells.log \
    -p "read_liberty -ignore_miss_func $cell_lib; proc; opt_clean; write_verilog -noattr $out/cells_liberty.v"
  verilator $flags -j $threads --Mdir $out/obj -o bench -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -v $out/cells_liberty.v $sources > $out/build.log 2>&1 || fail "bench build, see $out/build.log"
  echo $stamp > $out/bench.stamp
fi
[ "$(echo $flags | cat - $cell_lib $sources | sha256sum | cut -c1-16)" = "$stamp" ] \
  || fail "sources changed during the bench build, run again"

# ----------------------------------------------------------------------------
# Workload runs
# ----------------------------------------------------------------------------

# Each workload runs once whole. It must pass, and it gives the frame starts.
printf "%s\n" full_load partial_load idle \
  | xargs -P $threads -I{} sh -c "$out/obj/bench $seed +test={} +period_ns=$period_ns > $out/{}.log 2>&1" || true

# ----------------------------------------------------------------------------
# Dump windows
# ----------------------------------------------------------------------------

# Waived bench errors and notes on the windows are kept for the report
python3 scripts/power_windows.py $out --slots $out/slots > $out/windows 2> $out/waived \
  || { cat $out/waived >&2; exit 1; }

# ----------------------------------------------------------------------------
# Dumps
# ----------------------------------------------------------------------------

# Each window, and each slot of it, is dumped once over its span and once
# for 1 ns from the same start, for the start rises. The span dump also
# counts the SRAM accesses.
{
  while read workload from to; do
    echo "$workload $from $to $out/$workload"
  done < $out/windows
  while read workload index from to; do
    echo "$workload $from $to $out/$workload.slot$index"
  done < $out/slots
} > $out/spans
while read workload from to name; do
  echo "$workload $from $to $name.raw.saif"
  echo "$workload $from $(echo "$from + 1" | bc) $name.start.saif"
done < $out/spans > $out/dumps
xargs -P $threads -L 1 sh -c "$out/obj/bench $seed +test=\$0 +period_ns=$period_ns +dump=\$3 +from_ns=\$1 +to_ns=\$2 > \$3.log 2>&1" \
  < $out/dumps || fail "a dump run failed"

# Window correction and SRAM counts
xargs -P $threads -L 1 sh -c '
  workload=$0 from=$1 to=$2 name=$3
  grep -q POWER_DUMP_END $name.raw.saif.log || { echo "POWER_ERROR $name dump did not reach its end" >&2; exit 1; }
  python3 scripts/power_saif.py $name.raw.saif $name.start.saif $name.saif $from $to || exit 1
  grep "^POWER_ACCESS window " $name.raw.saif.log > $name.counts \
    || { echo "POWER_ERROR $name dump counted no SRAM accesses" >&2; exit 1; }
  rm -f $name.raw.saif $name.start.saif' < $out/spans > $out/saif.log || { cat $out/saif.log; fail "a dump correction failed"; }
grep -c "^POWER_SAIF " $out/saif.log | grep -qx "$(wc -l < $out/spans)" || fail "not every dump was corrected, see $out/saif.log"
cat $out/windows
