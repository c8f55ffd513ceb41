#!/usr/bin/env bash
# ============================================================================
# run.sh : strict antenna check of one level's GDS
# ============================================================================
# Usage: scripts/antenna/run.sh LEVEL GDS TOPCELL WORK_FOLDER
set -euo pipefail

level=$1
gds=$2
topcell=$3
here=$(cd "$(dirname "$0")" && pwd)
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# KLayout takes a relative report path from the layout's folder, so both
# paths are made absolute.
mkdir -p "$4"
work=$(cd "$4" && pwd)
rm -f "$work/strict.drc" "$work/antenna.lyrdb" "$work/antenna.log"

if [ ! -s "$gds" ]; then
  echo "FAIL antenna_strict: $gds is missing"
  exit 1
fi
gds=$(realpath "$gds")

# ---- Strict deck -------------------------------------------------------------

# The kit's deck takes a gate as protected when any diode of over 0.16 um2 is
# on its net, and a driver's drain counts as one even where only a higher
# metal joins it. This copy counts a diode only from the layer that joins it.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$work/strict.drc"

for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  if ! grep -qF "$pattern" "$work/strict.drc"; then
    echo "FAIL antenna_strict: the kit's antenna deck no longer takes the edit that gives: $pattern"
    exit 1
  fi
done

# ---- Run -----------------------------------------------------------------------

if ! klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$topcell" \
     -rd report="$work/antenna.lyrdb" > "$work/antenna.log" 2>&1; then
  tail -n 5 "$work/antenna.log"
  echo "FAIL antenna_strict: KLayout stopped, see $work/antenna.log"
  exit 1
fi

python3 "$here/report.py" --level "$level" --log "$work/antenna.log" "$work/antenna.lyrdb" | tee "$work/report.txt"
