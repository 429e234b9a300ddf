#!/bin/bash
# Scan shift simulation of a level
# Usage: scripts/scan_shift.sh LEVEL [NETLIST]
set -euo pipefail

level=$1
netlist=${2:-}
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(cd "${BUILD:-$root/build}" && pwd -P)
work=${DFT_WORK:-$build/dft}/scan/$level
mkdir -p "$work"
kit=$(cd "${KIT_DIR:-$build/kit}" && pwd -P)
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Take the last netlists the flow wrote, or a given one in place of the level's own
if [ -z "$netlist" ]; then
  netlist=$("$root/scripts/level_netlist.sh" "$level" "$work/../netlists")
fi
netlists=("$netlist")
chains=(--chains "$build/$level/scan_chains.txt")
memories=(RM_IHPSG13_1P_256x64_c2_bm_bist)
# Shift the partitions' chains from the top's ports as well, through their own netlists
if [ "$level" = fpv_top ]; then
  netlists+=("$("$root/scripts/level_netlist.sh" fpv_chain "$work/../netlists")")
  for chain in 0 1 2 3; do
    chains+=(--chains "$build/fpv_chain/scan_chains.txt:$((6 * chain))")
  done
  memories+=(RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist)
fi
echo "scan: netlists ${netlists[*]}"

# Build cell models from the restricted Liberty; the clock gate has no function there
liberty=$kit/sg13g2_stdcell_slow_1p08V_125C.lib
if [ ! -f "$work/cells.v" ] || [ "$liberty" -nt "$work/cells.v" ]; then
  echo "scan: cell models from $liberty"
  yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
    || { cat "$work/cells.log"; exit 1; }
fi

# Write the testbench
python3 "$root/tests/scan/scan_bench.py" --netlist "$netlist" --module "$level" "${chains[@]}" --out "$work/scan_shift_tb.sv"

# Simulate from X, with functional SRAM models
{
  echo "-DFUNCTIONAL"
  echo "$work/scan_shift_tb.sv"
  printf '%s\n' "${netlists[@]}"
  echo "$work/cells.v"
  echo "$root/tests/unit/models/sg13g2_slgcp_1.v"
  for memory in "${memories[@]}"; do
    echo "$sram/$memory.v"
  done
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
} > "$work/files.f"
echo "scan: simulating in $work"
status=0
"$root/tools/sim/run.sh" "$work" scan_shift_tb "$work/files.f" > "$work/run.log" 2>&1 || status=$?
grep '^scan: \|^SCAN ' "$work/run.log" || tail -30 "$work/run.log"
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$work/run.log"; then
  echo "scan: $level FAILED (exit $status), log $work/run.log"
  exit 1
fi
echo "scan: $level passed"
