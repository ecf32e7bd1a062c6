#!/usr/bin/env bash
# ============================================================================
# kit_rules.sh -- antenna ratios and TopMetal2 wide-line space on a GDS
# ============================================================================

# Run as: scripts/kit_rules.sh antenna|tm2 GDS TOPCELL OUT_DIR
#
# antenna: the kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/
#   antenna.drc), changed at run time so that a diode protects a gate only
#   from the metal that joins it: the kit's deck counts a diode that only a
#   higher metal joins, and so passes nets whose lower metal is over the
#   ratio. The changed copy is written to OUT_DIR and never kept here. Over
#   half an hour on the top.
# tm2: scripts/tm2_wide_space.drc, the kit's TM2.bR without shielding.
#
# scripts/kit_rules.py gives the verdict. Exit 0 on a pass, 1 on a miss, 2
# when a run or a report is missing or broken.
set -uo pipefail

[ $# -eq 4 ] || { echo "usage: $0 antenna|tm2 GDS TOPCELL OUT_DIR"; exit 2; }
mode=$1 gds=$2 top=$3 out=$4
repo=$(cd "$(dirname "$0")/.." && pwd)
threads=${THREADS:-4}
[ -s "$gds" ] || { echo "ERROR no GDS $gds"; exit 2; }
command -v klayout >/dev/null || { echo "ERROR klayout not found"; exit 2; }
mkdir -p "$out"
# The kit's antenna deck takes a relative report path from the GDS's
# folder, so both paths are made absolute
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
report=$out/$mode.lyrdb
rm -f "$report"

case $mode in
  antenna)
    decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
    [ -f "$decks/antenna.drc" ] || { echo "ERROR no antenna deck in $decks"; exit 2; }
    sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
        -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict_antenna.drc"
    # Each of the four changes must have taken: the diode flag, the diode in
    # each layer's nets, the ratio that a joined diode zeroes, the rule folder
    changed=$(diff "$decks/antenna.drc" "$out/strict_antenna.drc" | grep -c '^>')
    if [ "$changed" -ne 4 ]; then
      echo "ERROR the antenna deck changed in $changed lines, not 4: the kit's deck is not the one this script knows"
      exit 2
    fi
    deck=$out/strict_antenna.drc
    ;;
  tm2)
    deck=$repo/scripts/tm2_wide_space.drc
    ;;
  *)
    echo "usage: $0 antenna|tm2 GDS TOPCELL OUT_DIR"
    exit 2
    ;;
esac

start=$SECONDS
if ! klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top" -rd report="$report" \
     -rd threads="$threads" > "$out/$mode.log" 2>&1; then
  echo "ERROR klayout failed on $gds, last lines of $out/$mode.log:"
  tail -n 20 "$out/$mode.log"
  exit 2
fi
echo "$mode: $gds ($top) in $((SECONDS - start)) s"
[ -s "$report" ] || { echo "ERROR no report $report"; exit 2; }
python3 "$repo/scripts/kit_rules.py" "$mode" "$report"
