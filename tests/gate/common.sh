# ============================================================================
# common.sh -- shared steps of the netlist simulations
# ============================================================================

repo="$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)"
gate="$repo/tests/gate"
cell_models="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
flop_delay=0.1

fail() {
  echo "$check FAIL $*"
  exit 1
}

need_file() {
  [ -f "$1" ] || fail "$2 not found: $1"
}

# Absolute path, so that runs from any folder name the same file
absolute() {
  echo "$(cd "$(dirname "$1")" && pwd)/$(basename "$1")"
}

# ----------------------------------------------------------------------------
# Cell and macro models
# ----------------------------------------------------------------------------

# The kit's flops switch Q in the same time step as their clock, so a flop
# deeper in the zero-delay clock tree captures its neighbour's new value.
# A run-time copy gives Q of every flop a delay of flop_delay ns to avoid it.
# Latches are left alone because the clock gates are latches.
prepare_cells() {
  local out=$1
  mkdir -p "$out"
  need_file "$cell_models/sg13g2_stdcell.v" "cell models"
  need_file "$cell_models/sg13g2_udp.v" "cell primitives"
  awk -v delay="$flop_delay" '
    /^module/ { module = $2 }
    module ~ /^sg13g2_s?df/ && /^[ \t]*buf \((Q|Q_N),/ { sub(/buf \(/, "buf #(" delay ") ("); count++ }
    { print }
    END { print "// flop outputs delayed: " count > "/dev/stderr" }
  ' "$cell_models/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_qdelay.v" 2> "$out/cells.log"
  grep -q "delayed: [1-9]" "$out/cells.log" || fail "no flop output found in the cell models to delay"
  cells="$out/sg13g2_stdcell_qdelay.v $cell_models/sg13g2_udp.v"
}

# The SRAM models import the bench package, whose reference model Icarus
# cannot compile. Only its fault section is taken, into a package of the
# same name.
prepare_fault_package() {
  local out=$1
  local package=$repo/tb/dbf_tb_pkg.sv
  need_file "$package" "bench package"
  {
    echo '`timescale 1ns/1ps'
    echo 'package dbf_tb_pkg;'
    awk '/SRAM fault injection/ { keep = 1; next } /Arithmetic helpers/ { keep = 0 } keep' "$package"
    echo 'endpackage'
  } > "$out/fault_pkg.sv"
  grep -q "function automatic bit fault_here" "$out/fault_pkg.sv" ||
    fail "fault section not found in $package"
  macros="$out/fault_pkg.sv $repo/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv $repo/tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

label() {
  echo "$(basename "$(dirname "$1")")/$(basename "$1")"
}

# The flow may rewrite a netlist during a run, so tracer and simulator read
# one copy taken at the start
snapshot() {
  local file=$1 out=$2 name=$3
  need_file "$file" "$name netlist"
  local copy=$out/${name}_$(basename "$file")
  cp "$file" "$copy" || fail "cannot copy $file"
  local stamp hash
  stamp=$(date -u -r "$file" '+%Y-%m-%d %H:%M UTC')
  hash=$(sha256sum < "$copy" | cut -c1-64)
  echo "$name netlist: $(absolute "$file"), $stamp, sha256 $hash" >> "$out/netlists.txt"
  echo "$copy"
}

# Width of scan_in on the top, for the benches that tie it off
set_scan_width() {
  local highest
  highest=$(sed -n '/^module dbf_top /,/endmodule/s/^ *input \[\([0-9]*\):0\] scan_in;/\1/p' "$1" | head -n 1)
  [[ $highest =~ ^[0-9]+$ ]] || fail "no scan_in port found on dbf_top in $1"
  scan_width=$((highest + 1))
}

# ----------------------------------------------------------------------------
# Netlist cases
# ----------------------------------------------------------------------------

case_value() {
  awk -v key="$2" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' "$1"
}

# Applies a case to a run-time copy of the netlist it names
apply_case() {
  local case_file=$1 out=$2
  need_file "$case_file" "case"
  local level
  level=$(case_value "$case_file" netlist)
  case $level in
    pair) python3 "$gate/netlist.py" patch "$pair" --case "$case_file" --out "$out/pair_patched.v" ||
            fail "case $case_file does not apply"
          pair=$out/pair_patched.v ;;
    top)  python3 "$gate/netlist.py" patch "$top" --context "$pair" --case "$case_file" --out "$out/top_patched.v" ||
            fail "case $case_file does not apply"
          top=$out/top_patched.v ;;
    *)    fail "case $case_file names no netlist (pair or top)" ;;
  esac
}

compile() {
  local out=$1
  shift
  iverilog -g2012 -o "$out/sim.vvp" "$@" > "$out/compile.log" 2>&1 ||
    { grep -v "warning: Timing checks\|ifnone with an edge" "$out/compile.log" | head -20; fail "compile"; }
}
