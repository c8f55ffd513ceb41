#!/bin/bash
# ============================================================================
# run_cut.sh : labeler unit runs of lines cut short
# ============================================================================
# Usage: [UNIT_OUT=<folder>] tests/unit/labeler/run_cut.sh
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/labeler
out=${UNIT_OUT:-$root/build/unit/labeler_cut}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

files=$(python3 -c "import json; print(' '.join(json.load(open('$root/designs/ccl_chip.json'))['files']))" | tr ' ' '\n' |
        grep -E "labeler|clock_gate|sram_2p|bist_collar|payload" | sed "s|^|$root/|")
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $root/tb/sram_port_rules.sv $root/tb/sram_macro_models.sv
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

if ! python3 "$here/cut_ref.py" "$out/cases" > "$out/cases.log" 2>&1; then
  echo "FAIL cases: see $out/cases.log"
  exit 1
fi

passed=0
failed=0
for level in object defect; do
  object=$([ $level = object ] && echo 1 || echo 0)
  if ! verilator --binary --timing -j 3 --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -GOBJECT=$object \
         --top-module labeler_unit_tb -Mdir "$out/obj_$level" -o labeler_unit_tb \
         $models $files "$here/labeler_unit_tb.sv" > "$out/$level.build.log" 2>&1; then
    echo "FAIL $level: build, see $out/$level.build.log"
    failed=$((failed + 1))
    continue
  fi
  for name in cut random_cut; do
    for mode in "" "+random_ready" "+burst +random_ready" "+burst +coupled"; do
      result=$(timeout 900 "$out/obj_$level/labeler_unit_tb" +case=${level}_$name +cases=$out/cases $mode 2>&1)
      status=$?
      summary=$(echo "$result" | grep -E "^CASE" | head -1)
      if [ $status -eq 0 ] && echo "$result" | grep -q "^BENCH PASS"; then
        echo "PASS $level $name $mode | $summary"
        passed=$((passed + 1))
      else
        echo "FAIL $level $name $mode: exit $status | $summary"
        echo "$result" | grep -E "ERROR|Assertion|watchdog" | head -5
        failed=$((failed + 1))
      fi
    done
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
