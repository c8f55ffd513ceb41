#!/bin/bash
# ============================================================================
# pin_tb.sh : build and run the chip pin testbench
# ============================================================================
# Usage, from the repository root:
#   [CELL_MODELS=<folder>] [PIN_OUT=<folder>] tests/unit/control/pin_tb.sh RTL_FOLDER [PLUSARGS ...]
# Each PLUSARGS word is one run, with its plusargs joined by commas
# (test=fifo_stop,stop=6). With none, the standard set of runs is made.
# CELL_MODELS holds simulation models of the kit cells that the RTL
# instantiates (tb/cells by default). PIN_NO_BUILD=1 runs an earlier build
# again.
set -euo pipefail

rtl=${1:?RTL folder}
shift
out=${PIN_OUT:-build/unit/pin_tb}
CELL_MODELS=${CELL_MODELS:-tb/cells}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [ -z "${CELL_MODELS:-}" ] || ! ls "$CELL_MODELS"/*.sv > /dev/null 2>&1; then
  echo "BENCH FAIL: CELL_MODELS does not name a folder of cell models"
  exit 1
fi

# ---- Build -------------------------------------------------------------------
files=$(python3 -c "import json; print(' '.join(json.load(open('designs/ccl_chip.json'))['files']))" \
  | sed "s#rtl/#$rtl/#g")
mkdir -p "$out"
if [ -z "${PIN_NO_BUILD:-}" ] || [ ! -x "$out/obj/Vccl_chip_pin_tb" ]; then
  verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module ccl_chip_pin_tb -Mdir "$out/obj" \
    $files "$CELL_MODELS"/*.sv tb/sram_port_rules.sv tb/sram_macro_models.sv \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tb/ccl_chip_pin_tb.sv > "$out/build.log" 2>&1 || {
    tail -20 "$out/build.log"
    echo "BENCH FAIL: build"
    exit 1
  }
fi

# ---- Runs --------------------------------------------------------------------
if [ $# -eq 0 ]; then
  set -- test=plain test=short_line test=short_line,pclk_ns=8.696 test=short_line_random,seed=1 \
    test=short_line_random,seed=2 test=short_line_random,seed=3 test=fifo_stop test=fifo_idle_reset \
    test=fifo_slow_reset test=inflight_bist test=inflight_reset test=spi_rstn test=dense_texture \
    test=dense_texture,pclk_offset=0.3 test=dense_random,seed=4 test=dense_texture,pclk_ns=8.696 \
    test=dense_limit,pattern=0 test=dense_limit,pattern=1 test=dense_limit,pattern=2 \
    test=dense_limit,pattern=3 test=dense_limit,pattern=4 \
    test=cut_children test=cut_children,next_step=24 test=cut_children,next_step=16 \
    test=cut_children,child_step=6 test=cut_children,child_step=6,next_step=24 \
    test=cut_children,child_step=6,next_step=16 test=cut_children,child_step=4 \
    test=cut_children,cut_length=1325,child_start=1330,child_step=3 \
    test=cut_children,pclk_ns=8.696 test=cut_children,next_step=24,pclk_ns=8.696 \
    test=cut_children,next_step=16,pclk_ns=8.696 test=cut_children,child_step=6,pclk_ns=8.696 \
    test=cut_children,child_step=6,next_step=24,pclk_ns=8.696 \
    test=cut_children,child_step=6,next_step=16,pclk_ns=8.696 test=cut_children,child_step=4,pclk_ns=8.696 \
    test=cut_children,child_step=4,next_step=8,pclk_ns=8.696 \
    test=cut_children,child_step=2,cut_length=1533,child_start=1538,next_step=8,pclk_ns=8.696 \
    test=cut_children,split=1 \
    test=cut_children,split=1,pclk_ns=8.696 \
    test=cut_children,cut_child_step=36,next_length=600,pclk_ns=8.696 \
    test=cut_children,split=1,cut_child_step=12,next_step=8,next_length=900,pclk_ns=8.696 \
    test=cut_children,split=1,child_start=1026,cut_length=1024,comb=1,next_step=8,pclk_ns=8.696 \
    test=arches,arch_variant=a test=arches,arch_variant=b test=arches,arch_variant=b,pclk_offset=0.3 \
    test=arches,arch_variant=c,pclk_ns=8.696 test=arches,arch_variant=a,pclk_ns=8.696 \
    test=arches,arch_variant=b,pclk_ns=8.696 \
    test=arches,arch_variant=a,repeat=3 test=arches,arch_variant=b,repeat=3 \
    test=arches,arch_variant=c,repeat=3,pclk_ns=8.696 test=arches,arch_variant=a,repeat=3,pclk_ns=8.696 \
    test=arches,arch_variant=b,repeat=3,pclk_ns=8.696
fi

status=0
for run in "$@"; do
  plusargs=$(echo "+$run" | sed 's/,/ +/g')
  log="$out/$(echo "$run" | tr '=' '_' | tr ',' '.').log"
  start=$(date +%s)
  "$out/obj/Vccl_chip_pin_tb" $plusargs +period_ns=8.696 > "$log" 2>&1 || true
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep -v "^- " "$log" | tail -1)
  echo "$run: $verdict ($seconds s)"
  [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log" || status=1
done
exit $status
