#!/bin/bash
# Four-state reset simulation of fpv_top
# Usage: scripts/xprop_reset.sh [RTL_PATCH]
set -euo pipefail

patch_file=${1:-}
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(cd "${BUILD:-$root/build}" && pwd -P)
work=${DFT_WORK:-$build/dft}/xprop
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

# Simulate the RTL that RTL_DIR names (default rtl), or a copy of it with a patch applied
rtl=$(realpath -m "${RTL_DIR:-$root/rtl}")
if [ -n "$patch_file" ]; then
  patch_file=$(cd "$(dirname "$patch_file")" && pwd)/$(basename "$patch_file")
  rm -rf "$work/patched"
  mkdir -p "$work/patched"
  cp -r "$rtl" "$work/patched/rtl"
  echo "xprop: applying $patch_file to a copy of the RTL"
  patch -s -p1 -d "$work/patched" < "$patch_file"
  rtl=$work/patched/rtl
fi

# List the sources
{
  echo "-DFUNCTIONAL"
  echo "$root/tests/xprop/xprop_reset_tb.sv"
  ls "$rtl"/common/*.v "$rtl"/chain/*.v "$rtl"/top/*.v
  echo "$root/tests/unit/models/sg13g2_slgcp_1.v"
  for memory in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist; do
    echo "$sram/$memory.v"
  done
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
} > "$work/files.f"

# Run from X
echo "xprop: simulating fpv_top from $rtl in $work"
status=0
"$root/tools/sim/run.sh" "$work" xprop_reset_tb "$work/files.f" > "$work/run.log" 2>&1 || status=$?
grep '^xprop: \|^XPROP ' "$work/run.log" || tail -30 "$work/run.log"
if [ $status -ne 0 ] || ! grep -q '^XPROP PASS' "$work/run.log"; then
  echo "xprop: FAILED (exit $status), log $work/run.log"
  exit 1
fi
echo "xprop: passed"
