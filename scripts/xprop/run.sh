#!/usr/bin/env bash
# ============================================================================
# run.sh : X-propagation check of ccl_chip after reset
# ============================================================================
# Usage: scripts/xprop/run.sh [RTL_FOLDER] [WORK_FOLDER]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=${1:-rtl}
work=${2:-build/scripts/xprop}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
rm -f "$work"/ccl_chip_xprop.v "$work"/xprop_watch.svh "$work"/xprop.vvp "$work"/sim.log

# ---- RTL to plain Verilog ----------------------------------------------------

if ! XPROP_RTL=$rtl XPROP_WORK=$work XPROP_WATCH=$here/watch.txt \
     yosys -q -l "$work/convert.log" -c "$here/convert.tcl" > /dev/null 2>&1; then
  grep -E "ERROR|error" "$work/convert.log" | head -5
  echo "FAIL xprop: conversion stopped, see $work/convert.log"
  exit 1
fi

# ---- Compile with the kit and macro models ----------------------------------

# The standard cell models stay whole because the clock gate needs its UDPs.
# Icarus prints a "sorry" for every ifnone path in them, which is harmless.
# The SRAMs are the project's models, which check the kit's port rules.
if ! iverilog -g2012 -DFUNCTIONAL -s xprop_tb -I "$work" -o "$work/xprop.vvp" \
     "$here/xprop_tb.sv" \
     "$work/ccl_chip_xprop.v" \
     "$root/tb/sram_port_rules.sv" \
     "$root/tb/sram_macro_models.sv" \
     "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
     "$kit/sg13g2_io/verilog/sg13g2_io.v" \
     "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
     "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone\|Timing checks are not supported" "$work/compile.log" | head -10
  echo "FAIL xprop: Icarus could not compile, see $work/compile.log"
  exit 1
fi

# ---- Simulate ----------------------------------------------------------------

status=0
timeout 600 vvp -n "$work/xprop.vvp" > "$work/sim.log" 2>&1 || status=$?
cat "$work/sim.log"

# Icarus reports a failed port rule and runs on, so its message fails the check.
if grep -q "^ERROR: " "$work/sim.log"; then
  echo "FAIL xprop: $(grep -c "^ERROR: " "$work/sim.log") errors in the simulation, see $work/sim.log"
  exit 1
fi
if [[ $status -ne 0 ]] || ! grep -q "^PASS xprop" "$work/sim.log"; then
  grep -q "^FAIL xprop" "$work/sim.log" || echo "FAIL xprop: simulation ended without a verdict (status $status)"
  exit 1
fi
