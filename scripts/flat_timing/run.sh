#!/usr/bin/env bash
# ============================================================================
# run.sh : flat setup and hold of the chip in every mode
# ============================================================================
# Usage: scripts/flat_timing/run.sh WORK_FOLDER, with FLAT_TOP, FLAT_NETLISTS,
# FLAT_SDC_FOLDER, FLAT_MODES, FLAT_SPEF_slow and FLAT_SPEF_fast set.
# FLAT_LIBERTY_slow and FLAT_LIBERTY_fast default to the views that the flow
# and signoff read.
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
work=${1:-}
for name in FLAT_TOP FLAT_NETLISTS FLAT_SDC_FOLDER FLAT_MODES FLAT_SPEF_slow FLAT_SPEF_fast; do
  if [[ -z $work || -z ${!name:-} ]]; then
    echo "FAIL flat_timing: usage: FLAT_TOP, FLAT_NETLISTS, FLAT_SDC_FOLDER, FLAT_MODES, FLAT_SPEF_slow and FLAT_SPEF_fast set, $0 WORK_FOLDER"
    exit 1
  fi
done
mkdir -p "$work"
rm -f "$work"/*.log "$work"/annotation_*.txt

# Every view is the kit's own copy, as the flow and signoff read them.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/lib
cells=$kit/sg13g2_stdcell/lib
: "${FLAT_LIBERTY_slow:=$cells/sg13g2_stdcell_slow_1p08V_125C.lib \
$sram/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
$sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib}"
: "${FLAT_LIBERTY_fast:=$cells/sg13g2_stdcell_fast_1p32V_m40C.lib \
$sram/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib \
$sram/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
$kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib}"
export FLAT_LIBERTY_slow FLAT_LIBERTY_fast

# ---- One session per mode and corner -----------------------------------------

# Each corner runs in a session of its own, so that a generated clock never
# mixes the latency of two corners.
failed=0
stopped=0
results=()
for mode in $FLAT_MODES; do
  for corner in slow fast; do
    liberty=FLAT_LIBERTY_$corner
    spef=FLAT_SPEF_$corner
    log=$work/${mode}_$corner.log
    status=0
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_WORK=$work FLAT_LIBERTY=${!liberty} FLAT_SPEF=${!spef:-} \
    FLAT_SDC=$FLAT_SDC_FOLDER/$mode.sdc \
      timeout 3600 sta -no_init -exit "$here/flat_timing.tcl" > "$log" 2>&1 || status=$?
    line=$(grep -E "^FLAT $mode $corner " "$log" | tail -1 || true)
    if [[ $status -ne 0 || -z $line || $line == *ERROR* ]]; then
      results+=("$mode $corner ${line:-no result (status $status), see $log}")
      failed=1
      stopped=$((stopped + 1))
      continue
    fi
    read -r _ _ _ _ setup setup_total _ hold hold_total <<< "$line"
    verdict=met
    if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s < 0 || h < 0) }'; then
      verdict=VIOLATED
      failed=1
    fi
    results+=("$(printf '%-6s %-5s %9s %9s %9s %9s  %s' "$mode" "$corner" "$setup" "$setup_total" "$hold" "$hold_total" "$verdict")")
  done
done

# ---- Verdict ------------------------------------------------------------------------

printf '%-6s %-5s %9s %9s %9s %9s\n' mode corner setup_ns tns_ns hold_ns ths_ns
printf '%s\n' "${results[@]}"
worst=$(printf '%s\n' "${results[@]}" | awk '
  $3 ~ /^-?[0-9.]+$/ { if (n++ == 0 || $3 < setup) setup = $3; if (n == 1 || $5 < hold) hold = $5 }
  END { if (n) printf "worst setup %.3f ns, worst hold %.3f ns", setup, hold }')
sessions=$(( $(wc -w <<< "$FLAT_MODES") * 2 ))
if [[ $stopped -ne 0 ]]; then
  echo "FAIL flat_timing: $stopped of $sessions mode and corner sessions stopped${worst:+, the others give $worst}"
  exit 1
fi
if [[ $failed -ne 0 ]]; then
  echo "FAIL flat_timing: $worst over $sessions mode and corner sessions"
  exit 1
fi
echo "PASS flat_timing: $worst over $sessions mode and corner sessions"
