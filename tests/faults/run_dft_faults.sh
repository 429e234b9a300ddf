#!/bin/bash
# Bad inputs of the scan, reset and target checks, each of which must fail
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(cd "${BUILD:-$root/build}" && pwd -P)
work=${DFT_WORK:-$build/dft}/faults
cases=$root/tests/cases/targets
mkdir -p "$work"
missed=0

# Run only the cases whose names match FAULTS (a shell pattern), all by default
wanted() {
  [[ $1 == ${FAULTS:-*} ]]
}

# Run one check on a bad input and expect it to fail
expect_failure() {
  local name=$1
  shift
  wanted "$name" || return 0
  echo "faults: $name"
  if "$@" > "$work/$name.log" 2>&1; then
    echo "faults: $name MISSED, the check passed (log $work/$name.log)"
    missed=$((missed + 1))
  else
    echo "faults: $name caught: $(grep -m1 '^FAIL \|^SCAN FAIL\|^XPROP FAIL\|FLAT TIMING FAIL' "$work/$name.log" | cut -c1-160)"
  fi
}

# Run one check on a bad input and expect it to fail for the reason given
expect_failure_for() {
  local name=$1
  local reason=$2
  shift 2
  wanted "$name" || return 0
  echo "faults: $name"
  if "$@" > "$work/$name.log" 2>&1; then
    echo "faults: $name MISSED, the check passed (log $work/$name.log)"
    missed=$((missed + 1))
  elif grep -q -F -- "$reason" "$work/$name.log"; then
    echo "faults: $name caught: $(grep -m1 -F -- "$reason" "$work/$name.log" | cut -c1-160)"
  else
    echo "faults: $name MISSED, the check failed without \"$reason\" (log $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# Scan chain with one register bypassed
if wanted scan_bypass; then
  netlist=$("$root/scripts/level_netlist.sh" fpv_chain "$work/netlists") || exit 1
  python3 "$root/tests/faults/scan_bypass_register.py" --netlist "$netlist" --chains "$build/fpv_chain/scan_chains.txt" \
    --chain 1 --position 500 --out "$work/fpv_chain.bypass.v" || exit 1
  expect_failure scan_bypass "$root/scripts/scan_shift.sh" fpv_chain "$work/fpv_chain.bypass.v"
fi

# sts_ready without its reset
expect_failure xprop_sts_ready "$root/scripts/xprop_reset.sh" "$root/tests/faults/xprop_sts_ready_no_reset.patch"

# Targets
targets=$root/scripts/check_targets.py
expect_failure_for hold_heavy "FAIL  hold cells take" \
  python3 "$targets" hold --level fpv_chain --def "$cases/hold_heavy.def"
expect_failure_for hold_other_delay "FAIL  sg13g2_dlygate4sd2_1 is the only delay cell" \
  python3 "$targets" hold --level fpv_chain --def "$cases/hold_other_delay.def"
expect_failure_for channels_wide "FAIL  channel" \
  python3 "$targets" channels --def "$cases/channels_wide.def" --partition-lef "$cases/partition.lef"
expect_failure_for die_ratio "FAIL  die aspect ratio 4.9664:1" \
  python3 "$targets" channels --def "$cases/die_ratio.def" --partition-lef "$cases/partition_wide.lef"
expect_failure_for die_area "FAIL  die area 6.480 mm2, goal 6.35 mm2" \
  python3 "$targets" channels --def "$cases/die_area.def" --partition-lef "$cases/partition_wide.lef"
expect_failure_for topmetal2_close "FAIL  no TopMetal2 line beside" \
  python3 "$targets" topmetal2 --def "$cases/topmetal2_close.def"
expect_failure_for topmetal2_signal "FAIL  no TopMetal2 line beside" \
  python3 "$targets" topmetal2 --def "$cases/topmetal2_signal.def"
expect_failure_for chain_long "FAIL  chain 0 on clk_core rise: 1501 registers" \
  python3 "$targets" chains --level fpv_chain --def "$root/tests/cases/floorplan/bad_chain.def" \
  --chains "$root/tests/cases/floorplan/bad_chains.txt"
expect_failure_for ir_high "FAIL  fpv_chain: VSS static drop 1.820%" \
  python3 "$targets" ir "$cases/ir_high" "$cases/ir_top"
expect_failure_for ir_not_run "FAIL  fpv_top: its ir check was not run" \
  python3 "$targets" ir "$cases/ir_not_run"
expect_failure_for ir_error "FAIL  fpv_chain: its ir check ended error" \
  python3 "$targets" ir "$cases/ir_error" "$cases/ir_top"
expect_failure_for ir_absent "FAIL  cannot read $cases/ir_absent/report.json" \
  python3 "$targets" ir "$cases/ir_absent" "$cases/ir_top"
expect_failure_for skew_high "FAIL  func slow: core-clock skew 0.953 ns" \
  python3 "$targets" skew --report "$cases/flat_timing_skewed.txt"
expect_failure_for skew_partial "FAIL  func slow: parasitics extracted, 0 drivers unannotated and 685 partly" \
  python3 "$targets" skew --report "$cases/flat_timing_partial.txt"
expect_failure_for skew_stale "FAIL  func slow: timed after its 1 inputs were written" \
  python3 "$targets" skew --report "$cases/flat_timing_stale.txt"

# Flat timing, one session each, with the timer that STA names
flat() {
  FLAT_MODES=$1 FLAT_CORNERS=slow FLAT_OUT=$work/flat_$2 "${@:3}" bash "$root/scripts/flat_timing.sh"
}
expect_failure_for flat_missing_spef "FLAT TIMING FAIL: missing input $cases/no_such.spef" \
  flat func missing_spef env CHAIN_SPEF="$cases/no_such.spef"
expect_failure_for flat_one_net_spef "drivers unannotated and" \
  flat func one_net_spef env TOP_SPEF="$cases/flat_one_net.spef"
expect_failure_for flat_clock_slew "clock-tree slews over the SDC's limit" \
  flat func clock_slew env FLAT_SDC="$cases/flat_clock_slew.sdc"
expect_failure_for flat_clock_slew_none "the SDC sets no clock-path slew limit" \
  flat func clock_slew_none env FLAT_SDC="$cases/flat_clock_slew_none.sdc"
expect_failure_for flat_skew "ns over 0.8 ns" \
  flat func skew env FLAT_SDC="$cases/flat_skew.sdc"
expect_failure_for flat_setup "FLAT TIMING FAIL: setup slack -" \
  flat shift setup env FLAT_SDC="$cases/flat_setup.sdc"

echo "faults: $missed missed"
[ "$missed" -eq 0 ]
