#!/bin/bash
# Build and run the chain unit testbench at one window size (default 128)
set -euo pipefail

taps=${1:-128}
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${CHAIN_TB_DIR:-${BUILD:-$root/build}/unit/chain/tb_taps$taps}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$work"
echo "building tb_fpv_chain with TAPS=$taps in $work"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -GTAPS="$taps" --top-module tb_fpv_chain -Mdir "$work" \
  "$root"/tests/unit/chain/tb_fpv_chain.sv \
  "$root"/rtl/chain/*.v "$root"/rtl/common/fpv_*.v \
  "$root"/tests/unit/models/sg13g2_slgcp_1.v \
  "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }

echo "running"
"$work"/Vtb_fpv_chain | tee "$work/run.log"
grep -q "^PASS tb_fpv_chain" "$work/run.log"
