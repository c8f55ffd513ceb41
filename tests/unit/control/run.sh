#!/bin/bash
# ============================================================================
# run.sh : build and run one control-unit testbench
# ============================================================================
# Usage, from the repository root:
#   CELL_MODELS=<folder> tests/unit/control/run.sh control_tb | chip_smoke_tb
# CELL_MODELS holds simulation models of the kit cells that the RTL instantiates
# (pads, sg13g2_mux2_1, sg13g2_slgcp_1, sg13g2_buf_4), because the PDK's own
# cell models do not build in Verilator. The SRAMs use the project's models,
# which check the kit's port rules.
set -euo pipefail

bench=${1:-}
out=${UNIT_OUT:-build/unit/control}/$bench
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

case $bench in
  control_tb)
    sources="rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/spi_port.sv rtl/register_file.sv rtl/bist_controller.sv" ;;
  chip_smoke_tb)
    sources=$(ls rtl/*.sv | grep -v '_pkg\.sv$') ;;
  *)
    echo "BENCH FAIL: unknown bench '$bench'"
    exit 1 ;;
esac

if [ -z "${CELL_MODELS:-}" ] || ! ls "$CELL_MODELS"/*.sv > /dev/null 2>&1; then
  echo "BENCH FAIL: CELL_MODELS does not name a folder of cell models"
  exit 1
fi

# ---- Build -------------------------------------------------------------------
mkdir -p "$out"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -DFUNCTIONAL \
  --top-module "$bench" -Mdir "$out/obj" \
  rtl/labeler_pkg.sv rtl/ccl_pkg.sv $sources "$CELL_MODELS"/*.sv \
  tb/sram_port_rules.sv tb/sram_macro_models.sv \
  -v "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "tests/unit/control/$bench.sv" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "BENCH FAIL: build"
  exit 1
}

# ---- Run ---------------------------------------------------------------------
"$out/obj/V$bench" | tee "$out/run.log"
grep -q "^BENCH PASS$" "$out/run.log" && ! grep -q "BENCH FAIL" "$out/run.log"
