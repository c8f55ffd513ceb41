#!/bin/bash
# ============================================================================
# run.sh : build and run the datapath unit testbenches
# ============================================================================
# Usage: [UNIT_OUT=<folder>] tests/unit/datapath/run.sh [bench ...]   (default: every *_tb.sv here)
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/datapath
out=${UNIT_OUT:-$root/build/unit/datapath}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

# ---- Sources per bench ------------------------------------------------------
declare -A sources
sources[rule_evaluator_tb]="clock_gate.sv rule_unit.sv rule_evaluator.sv"
sources[event_output_tb]="clock_gate.sv event_output_clock_buffer.sv event_output.sv"
sources[tree_manager_tb]="clock_gate.sv tree_manager_queue.sv tree_manager.sv"
sources[run_coder_tb]="clock_gate.sv run_coder.sv run_dispatch_queue.sv run_dispatch.sv"
sources[pixel_input_tb]="sync_2ff.sv pixel_fifo.sv pixel_input_capture.sv pixel_input_intake.sv pixel_input.sv"
sources[x_check_tb]="sync_2ff.sv pixel_fifo.sv pixel_input_capture.sv pixel_input_intake.sv pixel_input.sv
  run_coder.sv run_dispatch_queue.sv run_dispatch.sv tree_manager_queue.sv tree_manager.sv
  clock_gate.sv rule_unit.sv rule_evaluator.sv event_output_clock_buffer.sv event_output.sv"

# The four-state check runs on Icarus, every other bench on Verilator.
four_state="x_check_tb"

if [ $# -gt 0 ]; then
  benches="$*"
else
  benches=$(cd "$here" && ls *_tb.sv | sed 's/\.sv$//')
fi

passed=0
failed=0
for bench in $benches; do
  log=$out/$bench.log
  rtl=""
  for file in ${sources[$bench]:-}; do
    rtl="$rtl $root/rtl/$file"
  done
  if [ -z "$rtl" ]; then
    echo "FAIL $bench: no source list"
    failed=$((failed + 1))
    continue
  fi

  # ---- Build ------------------------------------------------------------------
  if [ "$bench" = "$four_state" ]; then
    if ! iverilog -g2012 -o "$out/$bench.vvp" "$kit/sg13g2_udp.v" "$kit/sg13g2_stdcell.v" \
           "$root/rtl/labeler_pkg.sv" "$root/rtl/ccl_pkg.sv" $rtl "$here/$bench.sv" \
           > "$log.build" 2>&1; then
      echo "FAIL $bench: build, see $log.build"
      failed=$((failed + 1))
      continue
    fi
    run=(vvp -n "$out/$bench.vvp")
  elif ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
         --x-assign unique --x-initial unique \
         --top-module "$bench" -Mdir "$out/$bench" -o "$bench" \
         "$kit/sg13g2_udp.v" "$kit/sg13g2_stdcell.v" \
         "$root/rtl/labeler_pkg.sv" "$root/rtl/ccl_pkg.sv" $rtl "$here/$bench.sv" \
         > "$log.build" 2>&1; then
    echo "FAIL $bench: build, see $log.build"
    failed=$((failed + 1))
    continue
  else
    run=("$out/$bench/$bench" +verilator+rand+reset+2 +verilator+seed+7)
  fi

  # ---- Run ----------------------------------------------------------------------
  timeout 600 "${run[@]}" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^PASS $bench" "$log" && ! grep -q "FAIL" "$log"; then
    echo "PASS $bench"
    passed=$((passed + 1))
  else
    echo "FAIL $bench: exit $status, see $log"
    grep -m 5 "FAIL" "$log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
