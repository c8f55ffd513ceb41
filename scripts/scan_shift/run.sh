#!/usr/bin/env bash
# ============================================================================
# run.sh : scan shift simulation of a netlist with chains
# ============================================================================
# Usage: scripts/scan_shift/run.sh [--trace-only] TOP WORK_FOLDER NETLIST...
# The netlists are the level's own and those of the partitions it holds.
# With --trace-only the chains are traced into WORK_FOLDER/chains.txt and
# not simulated.
set -euo pipefail

trace_only=0
if [[ ${1:-} == --trace-only ]]; then
  trace_only=1
  shift
fi
if [[ $# -lt 3 ]]; then
  echo "usage: $0 [--trace-only] TOP WORK_FOLDER NETLIST..."
  echo "FAIL scan_shift: no netlist given"
  exit 1
fi
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
top=$1
work=$2
shift 2
netlists=("$@")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
stdcell=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
mkdir -p "$work"
rm -f "$work"/flat.json "$work"/chains.txt "$work"/scan_*.svh "$work"/scan.vvp "$work"/sim.log

for netlist in "${netlists[@]}"; do
  [[ -f $netlist ]] || { echo "FAIL scan_shift: netlist $netlist is missing"; exit 1; }
done

# ---- Flatten and trace the chains --------------------------------------------

# Pad directions come from Liberty, since the Verilog models make every pad
# pin inout. Corner and filler cells exist only in the Verilog models.
if ! yosys -q -l "$work/flatten.log" -p "
  read_liberty -lib $stdcell
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
  read_verilog -lib $kit/sg13g2_io/verilog/sg13g2_io.v
  read_liberty -lib -overwrite $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  read_verilog -lib $here/models/bondpad_70x70.v
  read_verilog ${netlists[*]}
  hierarchy -check -top $top
  flatten
  write_json $work/flat.json
" > /dev/null 2>&1; then
  grep ERROR "$work/flatten.log" | head -5
  echo "FAIL scan_shift: the netlists do not read, see $work/flatten.log"
  exit 1
fi

python3 "$here/trace_chains.py" "$work/flat.json" "$top" "$work"
cat "$work/chains.txt"
if [[ $trace_only -eq 1 ]]; then
  exit 0
fi

# ---- Cell models from Liberty ------------------------------------------------

# Flip-flops from read_liberty update through nonblocking assignments, so a
# zero-delay clock tree cannot pass a bit on early. The clock gates have no
# function in Liberty and come from the models folder.
yosys -q -p "read_liberty -ignore_miss_func $stdcell; write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1

# ---- Compile and shift ---------------------------------------------------------

if ! iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -I "$work" -o "$work/scan.vvp" \
     "$here/scan_shift_tb.sv" \
     "${netlists[@]}" \
     "$work/cells.v" \
     "$here/models/sg13g2_clock_gates.v" \
     "$here/models/bondpad_70x70.v" \
     "$root/tb/sram_port_rules.sv" \
     "$root/tb/sram_macro_models.sv" \
     "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
     "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$work/compile.log" 2>&1; then
  head -10 "$work/compile.log"
  echo "FAIL scan_shift: Icarus could not compile, see $work/compile.log"
  exit 1
fi

status=0
timeout 3600 vvp -n "$work/scan.vvp" > "$work/sim.log" 2>&1 || status=$?
cat "$work/sim.log"

# Icarus reports a failed port rule and runs on, so its message fails the check.
if grep -q "^ERROR: " "$work/sim.log"; then
  echo "FAIL scan_shift: $(grep -c "^ERROR: " "$work/sim.log") errors in the simulation, see $work/sim.log"
  exit 1
fi
if [[ $status -ne 0 ]] || ! grep -q "^PASS scan_shift" "$work/sim.log"; then
  grep -q "^FAIL scan_shift" "$work/sim.log" || echo "FAIL scan_shift: simulation ended without a verdict (status $status)"
  exit 1
fi
