#!/usr/bin/env bash
# Bench runs on deliberately broken RTL, each of which must fail
# Usage: tb/run_faults.sh [verilator|sim]

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${BENCH_WORK:-${BUILD:-$root/build}/bench/faults}")
simulator=${1:-verilator}
missed=0

# Patch a copy of the RTL, run the named runs, and expect a failing run
expect_failure() {
  local patch=$1
  shift
  local name
  name=$(basename "$patch" .patch)
  echo "faults: $name"
  rm -rf "${work:?}/$name"
  mkdir -p "$work/$name"
  cp -r "$root/rtl" "$work/$name/rtl"
  if ! (cd "$work/$name" && patch -s -p1 < "$patch"); then
    echo "faults: $name does not apply"
    missed=$((missed + 1))
    return
  fi
  if BENCH_RTL="$work/$name/rtl" BENCH_WORK="$work/$name/bench" bash "$root/tb/run_bench.sh" "$simulator" "$@" \
       > "$work/$name/log" 2>&1; then
    echo "faults: $name MISSED, every run passed (log $work/$name/log)"
    missed=$((missed + 1))
  else
    echo "faults: $name caught"
    grep -m 3 "^$simulator .* FAIL\|^    BENCH FAIL" "$work/$name/log" | cut -c1-160 | sed 's/^/    /'
  fi
}

# APB around a core reset
expect_failure "$root/tests/faults/bench_apb_waits_for_link.patch" reset_alone reset_sweep_apb
expect_failure "$root/tests/faults/bench_apb_error_forwards_access.patch" reset_alone reset_sweep_apb

# Missed strobes, reports and rounds after a flush
expect_failure "$root/tests/faults/chain_skip_rearm.patch" sign_flow
expect_failure "$root/tests/faults/chain_flush_clears_skip.patch" sign_flow
expect_failure "$root/tests/faults/chain_flush_keeps_late_skip.patch" sign_flow
expect_failure "$root/tests/faults/chain_report_tag_late.patch" sign_flow
expect_failure "$root/tests/faults/chain_report_segment_late.patch" sign_flow
expect_failure "$root/tests/faults/chain_clear_cancels_report.patch" sign_flow
expect_failure "$root/tests/faults/top_checker_no_reuse_close.patch" sign_flow
expect_failure "$root/tests/faults/top_checker_number_at_verdict.patch" sign_flow
expect_failure "$root/tests/faults/chain_abort_clears_always.patch" sign_flow

# Block reads of the readback window
expect_failure "$root/tests/faults/chain_readback_tag_bit1.patch" apb_map

# Resets across the bridge and around the tables and the log
expect_failure "$root/tests/faults/top_ack_pair_cleared_by_core_reset.patch" reset_sweep_apb
expect_failure "$root/tests/faults/top_link_sync_stage1_set.patch" reset_sweep_apb
expect_failure "$root/tests/faults/top_link_takes_rx_reset.patch" reset_sweep_apb
expect_failure "$root/tests/faults/top_table_addr_async.patch" reset_sweep_apb
expect_failure "$root/tests/faults/top_log_index_async.patch" reset_sweep_fifo

# Sign queue bound
expect_failure "$root/tests/faults/top_streamer_threshold_25.patch" queue_bound

# First paths on a threshold step, and the sample stream stopping between rounds
expect_failure "$root/tests/faults/chain_peak_fraction_bit2_set.patch" fp_spread
expect_failure "$root/tests/faults/chain_product_addend_bit3.patch" fp_spread
expect_failure "$root/tests/faults/chain_even_magnitude_sign_count.patch" fp_spread
expect_failure "$root/tests/faults/chain_fifo_write_gray_bit2_lost.patch" fp_spread

# Phase of tap e on the edges of the geometry's bins
expect_failure "$root/tests/faults/chain_cordic_y_shift_bit3.patch" phase_bins

echo "faults: $missed missed"
[ "$missed" -eq 0 ]
