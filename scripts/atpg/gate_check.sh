#!/usr/bin/env bash
# ============================================================================
# gate_check.sh : sample patterns simulated on the chip netlists
# ============================================================================
# Usage: scripts/atpg/gate_check.sh VECTOR_FOLDER NETLIST...
set -euo pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: $0 VECTOR_FOLDER NETLIST..."
  echo "FAIL scan_test: no netlist given"
  exit 1
fi
here=$(cd "$(dirname "$0")" && pwd)
shift_models=$here/../scan_shift/models
vectors=$(cd "$1" && pwd)
shift
netlists=()
for netlist in "$@"; do
  [[ -f $netlist ]] || { echo "FAIL scan_test: netlist $netlist is missing"; exit 1; }
  netlists+=("$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")")
done
for file in load.mem unload.mem unload_care.mem capture.mem capture_care.mem scan_test.svh scan_test_ports.svh; do
  [[ -f $vectors/$file ]] || { echo "FAIL scan_test: $vectors/$file is missing"; exit 1; }
done
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
io=$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
work=$vectors/sim
rm -rf "$work"
mkdir -p "$work"

# ---- Cell models from Liberty ------------------------------------------------

# As in the scan shift check, flip-flops from read_liberty update through
# nonblocking assignments, and the clock gates come from its models folder.
# The pads come from Liberty too, whose pins have a direction.
yosys -q -p "read_liberty -ignore_miss_func $stdcell; write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1
yosys -q -p "read_liberty -ignore_miss_func $io; write_verilog -noattr $work/pads.v" >> "$work/cells.log" 2>&1

# ---- Build and run -------------------------------------------------------------

threads=${ATPG_THREADS:-4}
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
     -DFUNCTIONAL --top-module scan_test_tb -I"$vectors" -Mdir "$work/obj" -o scan_test \
     "$here/scan_test_tb.sv" \
     "${netlists[@]}" \
     "$work/cells.v" \
     "$work/pads.v" \
     "$shift_models/sg13g2_clock_gates.v" \
     "$here/models/bondpad_70x70.v" \
     "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
     "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
     "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$work/build.log" 2>&1; then
  grep -m 10 "%Error" "$work/build.log" || tail -10 "$work/build.log"
  echo "FAIL scan_test: Verilator could not build the netlists, see $work/build.log"
  exit 1
fi

status=0
(cd "$vectors" && timeout 1800 "$work/obj/scan_test") > "$work/sim.log" 2>&1 || status=$?
grep -v "^-" "$work/sim.log" | tail -20
if [[ $status -ne 0 ]] || ! grep -q "^PASS scan_test" "$work/sim.log" || grep -q "^FAIL scan_test" "$work/sim.log"; then
  grep -q "^FAIL scan_test" "$work/sim.log" || echo "FAIL scan_test: simulation ended without a verdict (status $status)"
  exit 1
fi
