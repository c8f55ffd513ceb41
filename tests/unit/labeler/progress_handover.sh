#!/bin/bash
# ============================================================================
# progress_handover.sh : build and run the progress handover testbench
# ============================================================================
# Usage, from the repository root:
#   [UNIT_OUT=<folder>] tests/unit/labeler/progress_handover.sh [RTL_FOLDER [TEST ...]]
# RTL_FOLDER defaults to rtl. With no TEST, all four runs are made.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$root/rtl}
[ $# -gt 0 ] && shift
out=${UNIT_OUT:-$root/build/unit/progress_handover}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

# ---- Build -------------------------------------------------------------------
files=$(python3 -c "import json; print(' '.join(json.load(open('$root/designs/defect_labeler.json'))['files']))" \
  | sed "s#rtl/#$rtl/#g")
if ! verilator --binary --timing --timescale 1ns/1ps -j 2 --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
       --top-module progress_handover_tb -Mdir "$out/obj" -o progress_handover_tb \
       "$root/tb/cells/kit_cells.sv" "$root/tb/sram_port_rules.sv" "$root/tb/sram_macro_models.sv" \
       "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
       $files "$root/tests/unit/labeler/progress_handover_tb.sv" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL build, see $out/build.log"
  exit 1
fi

# ---- Runs --------------------------------------------------------------------
[ $# -eq 0 ] && set -- held held_mark held_two held_steps
status=0
for test in "$@"; do
  log=$out/$test.log
  timeout 60 "$out/obj/progress_handover_tb" +test=$test +period_ns=8.696 > "$log" 2>&1
  verdict=$(grep -v "^- " "$log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion" "$log"; then
    echo "PASS $test"
  else
    echo "FAIL $test: $(grep -m 1 "BENCH FAIL\|%Error\|Assertion" "$log")"
    status=1
  fi
done
exit $status
