#!/bin/bash
# Bad inputs of the scan, reset and target checks, each of which must fail
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(cd "${BUILD:-$root/build}" && pwd -P)
work=${DFT_WORK:-$build/dft}/faults
cases=$root/tests/cases/targets
mkdir -p "$work"
missed=0

# Run one check on a bad input and expect it to fail
expect_failure() {
  local name=$1
  shift
  echo "faults: $name"
  if "$@" > "$work/$name.log" 2>&1; then
    echo "faults: $name MISSED, the check passed (log $work/$name.log)"
    missed=$((missed + 1))
  else
    echo "faults: $name caught: $(grep -m1 '^FAIL \|^SCAN FAIL\|^XPROP FAIL\|FLAT TIMING FAIL' "$work/$name.log" | cut -c1-160)"
  fi
}

# Scan chain with one register bypassed
netlist=$("$root/scripts/level_netlist.sh" fpv_chain "$work/netlists") || exit 1
python3 "$root/tests/faults/scan_bypass_register.py" --netlist "$netlist" --chains "$build/fpv_chain/scan_chains.txt" \
  --chain 1 --position 500 --out "$work/fpv_chain.bypass.v" || exit 1
expect_failure scan_bypass "$root/scripts/scan_shift.sh" fpv_chain "$work/fpv_chain.bypass.v"

# sts_ready without its reset
expect_failure xprop_sts_ready "$root/scripts/xprop_reset.sh" "$root/tests/faults/xprop_sts_ready_no_reset.patch"

# Targets
targets=$root/scripts/check_targets.py
expect_failure hold_heavy python3 "$targets" hold --level fpv_chain --def "$cases/hold_heavy.def"
expect_failure channels_wide python3 "$targets" channels --def "$cases/channels_wide.def" --partition-lef "$cases/partition.lef"
expect_failure topmetal2_close python3 "$targets" topmetal2 --def "$cases/topmetal2_close.def"
expect_failure chain_long python3 "$targets" chains --level fpv_chain --def "$root/tests/cases/floorplan/bad_chain.def" \
  --chains "$root/tests/cases/floorplan/bad_chains.txt"
expect_failure ir_high python3 "$targets" ir --report "$cases/ir_high.json"
expect_failure ir_missing python3 "$targets" ir --report "$cases/ir_missing.json"
expect_failure skew_high python3 "$targets" skew --report "$cases/flat_timing_skewed.txt"

echo "faults: $missed missed"
[ "$missed" -eq 0 ]
