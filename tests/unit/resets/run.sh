#!/bin/bash
# ============================================================================
# run.sh : build and run the reset unit testbenches
# ============================================================================
# Usage, from the repository root:
#   [UNIT_OUT=<folder>] [RTL=<folder>] tests/unit/resets/run.sh [bench ...]
# With no bench named, every *_tb.sv here runs. RTL names another copy of
# rtl/, so that a bench can be seen to fail on an older design.
set -u

rtl=${RTL:-rtl}
out=${UNIT_OUT:-build/unit/resets}
here=tests/unit/resets

# ---- Sources per bench ------------------------------------------------------
declare -A sources
sources[pixel_fifo_restart_tb]="sync_2ff.sv pixel_fifo.sv pixel_input_capture.sv pixel_input_intake.sv pixel_input.sv"
sources[spi_reset_tb]="sync_2ff.sv reset_sync.sv spi_port.sv"

if [ $# -gt 0 ]; then
  benches="$*"
else
  benches=$(cd "$here" && ls *_tb.sv | sed 's/\.sv$//')
fi

passed=0
failed=0
for bench in $benches; do
  files=""
  for file in ${sources[$bench]:-}; do
    files="$files $rtl/$file"
  done
  if [ -z "$files" ]; then
    echo "FAIL $bench: no source list"
    failed=$((failed + 1))
    continue
  fi
  mkdir -p "$out/$bench"

  # ---- Build ------------------------------------------------------------------
  if ! verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --assert \
         -DFUNCTIONAL --top-module "$bench" -Mdir "$out/$bench/obj" \
         "$rtl/labeler_pkg.sv" "$rtl/ccl_pkg.sv" $files tb/cells/kit_cells.sv "$here/$bench.sv" \
         > "$out/$bench/build.log" 2>&1; then
    echo "FAIL $bench: build, see $out/$bench/build.log"
    failed=$((failed + 1))
    continue
  fi

  # ---- Run ----------------------------------------------------------------------
  timeout 600 "$out/$bench/obj/V$bench" > "$out/$bench/run.log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^PASS $bench\|^BENCH PASS" "$out/$bench/run.log" \
     && ! grep -q "FAIL" "$out/$bench/run.log"; then
    echo "PASS $bench"
    passed=$((passed + 1))
  else
    echo "FAIL $bench: exit $status, see $out/$bench/run.log"
    grep -m 5 "FAIL" "$out/$bench/run.log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
