#!/usr/bin/env bash
# ============================================================================
# run.sh : the kit's recommended rules on one layout
# ============================================================================
# Usage: scripts/drc_recommended/run.sh LEVEL GDS TOPCELL WORK_FOLDER [PAD_CELLS]
#
# signoff's DRC leaves the kit's recommended rules out. This check runs every
# table of the kit's deck that holds a recommended rule (rule names ending in
# R, such as TM2.bR), with those rules on, and fails on any marker. Markers
# inside the pad ring cells that PAD_CELLS names (patterns of cell names) are
# listed and not counted, as signoff counts none inside the kit's cells: the
# kit's bond pad meets its I/O cell with a short metal exit (Pad.fR).
set -euo pipefail

level=$1
gds=$2
topcell=$3
here=$(cd "$(dirname "$0")" && pwd)
drc=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc

mkdir -p "$4"
work=$(cd "$4" && pwd)
rm -rf "$work/run" "$work/run.log" "$work/report.txt"

if [ ! -s "$gds" ]; then
  echo "FAIL drc_recommended $level: $gds is missing"
  exit 1
fi
gds=$(realpath "$gds")

# ---- Tables with recommended rules ---------------------------------------------

tables=()
for deck in $(grep -l "if RECOMMENDED" "$drc"/rule_decks/*/*.drc | sort); do
  stem=$(basename "$deck" .drc)
  tables+=("${stem#*_*_}")
done
if [ ${#tables[@]} -eq 0 ]; then
  echo "FAIL drc_recommended $level: no table of the kit's deck holds a recommended rule"
  exit 1
fi
echo "drc_recommended: tables ${tables[*]}"

# ---- Run -----------------------------------------------------------------------

args=()
for table in "${tables[@]}"; do
  args+=("--table=$table")
done
# run_drc.py exits 1 on markers as well as on a failure of its own, so the
# verdict comes from its report and log below.
python3 "$drc/run_drc.py" --path="$gds" --topcell="$topcell" --run_dir="$work/run" \
  --mp="${DRC_THREADS:-4}" "${args[@]}" > "$work/run.log" 2>&1 || true

python3 "$here/report.py" --level "$level" --log "$work/run.log" --tables "${tables[*]}" \
  --gds "$gds" --topcell "$topcell" --pad-cells "${5:-}" "$work/run" | tee "$work/report.txt"
