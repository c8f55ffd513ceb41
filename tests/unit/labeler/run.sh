#!/bin/bash
# ============================================================================
# run.sh : build and run the labeler unit testbenches
# ============================================================================
# Usage: [UNIT_OUT=<folder>] tests/unit/labeler/run.sh [object|defect|bist ...]   (default: all three)
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/labeler
out=${UNIT_OUT:-$root/build/unit/labeler}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

rtl=""
for file in labeler_pkg clock_gate sram_2p_256x32 sram_2p_512x32 bist_collar labeler_memories \
            labeler_run_queue labeler_prefetch labeler_free_map labeler_close_queue \
            object_payload defect_payload labeler_core object_labeler defect_labeler; do
  rtl="$rtl $root/rtl/$file.sv"
done

# The project's macro models check the kit's port rules around its own core.
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $root/tb/sram_port_rules.sv $root/tb/sram_macro_models.sv
  $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"

cases="shapes random dense speckle exhaust limits recycle"
modes=("" "+random_ready" "+burst +random_ready" "+burst +coupled")
targets=${*:-object defect bist}

passed=0
failed=0

# ---- Case files ---------------------------------------------------------------
if ! python3 "$here/labeler_ref.py" "$out/cases" > "$out/cases.log" 2>&1; then
  echo "FAIL cases: see $out/cases.log"
  exit 1
fi

for target in $targets; do
  # ---- Build ------------------------------------------------------------------
  case $target in
    object) top=labeler_unit_tb; flags="-GOBJECT=1" ;;
    defect) top=labeler_unit_tb; flags="-GOBJECT=0" ;;
    bist)   top=labeler_bist_tb; flags="" ;;
    *)      echo "FAIL $target: unknown target"; failed=$((failed + 1)); continue ;;
  esac
  log=$out/$target.build.log
  if ! verilator --binary --timing -j 3 --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $flags \
         --top-module $top -Mdir "$out/obj_$target" -o $top \
         $models $rtl "$here/$top.sv" > "$log" 2>&1; then
    echo "FAIL $target: build, see $log"
    failed=$((failed + 1))
    continue
  fi

  # ---- Runs -------------------------------------------------------------------
  if [ $target = bist ]; then
    runs=("" "+collide")
  else
    runs=()
    for name in $cases; do
      for mode in "${modes[@]}"; do
        runs+=("+case=${target}_$name +cases=$out/cases $mode")
      done
    done
  fi
  for arguments in "${runs[@]}"; do
    label="$target ${arguments//+cases=$out\/cases /}"
    # The collision run raises the error limit so that both the wrapper
    # assertion and the macro model's port rule report the same edge.
    limit=""
    [ "$arguments" = "+collide" ] && limit="+verilator+error+limit+10"
    result=$(timeout 900 "$out/obj_$target/$top" $arguments $limit 2>&1)
    status=$?
    verdict=$(echo "$result" | grep -E "^BENCH (PASS|FAIL)" | tail -1)
    summary=$(echo "$result" | grep -E "^CASE" | head -1)
    if [ "$arguments" = "+collide" ]; then
      wrapper=$(echo "$result" | grep -c "sram_2p_256x32.sv:[0-9]*: Assertion failed")
      rule=$(echo "$result" | grep -c "sram_port_rules.sv:[0-9]*: Assertion failed.*both at address 5")
      if [ "$wrapper" -gt 0 ] && [ "$rule" -gt 0 ]; then
        echo "PASS $label: the wrapper assertion and the port rule fired"
        passed=$((passed + 1))
      else
        echo "FAIL $label: wrapper assertion $wrapper times, port rule $rule times, both must fire"
        failed=$((failed + 1))
      fi
    elif [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
      echo "PASS $label | $summary"
      passed=$((passed + 1))
    else
      echo "FAIL $label: exit $status | $summary"
      echo "$result" | grep -E "ERROR|Assertion|watchdog" | head -5
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
