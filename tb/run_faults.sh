#!/usr/bin/env bash
# Bench runs on deliberately broken RTL, each of which must fail
# Usage: tb/run_faults.sh [verilator|sim]

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(realpath -m "${BENCH_WORK:-${BUILD:-$root/build}/bench/faults}")
simulator=${1:-verilator}
missed=0

# Patch a copy of the RTL in the fault's own folder
patched_copy() {
  local patch=$1
  local name=$2
  rm -rf "${work:?}/$name"
  mkdir -p "$work/$name"
  cp -r "$root/rtl" "$work/$name/rtl"
  if ! (cd "$work/$name" && patch -s -p1 < "$patch"); then
    echo "faults: $name does not apply"
    missed=$((missed + 1))
    return 1
  fi
}

# Patch a copy of the RTL, run the named runs, and expect the bench to fail one of them. A copy that does not
# build fails its runs too, so only a BENCH FAIL line of the bench itself counts.
expect_failure() {
  local patch=$1
  shift
  local name
  local run
  local failing=""
  name=$(basename "$patch" .patch)
  echo "faults: $name"
  patched_copy "$patch" "$name" || return
  if BENCH_RTL="$work/$name/rtl" BENCH_WORK="$work/$name/bench" bash "$root/tb/run_bench.sh" "$simulator" "$@" \
       > "$work/$name/log" 2>&1; then
    echo "faults: $name MISSED, every run passed (log $work/$name/log)"
    missed=$((missed + 1))
    return
  fi
  for run in "$@"; do
    if grep -q "^BENCH FAIL" "$work/$name/bench/$simulator/$run.log" 2>/dev/null; then
      failing="$failing $run"
    fi
  done
  if [ -z "$failing" ]; then
    echo "faults: $name MISSED, no run of the bench reported a failure, so the copy may not build (log $work/$name/log)"
    missed=$((missed + 1))
  else
    echo "faults: $name caught by$failing"
    grep -m 3 "^$simulator .* FAIL\|^    BENCH FAIL" "$work/$name/log" | cut -c1-160 | sed 's/^/    /'
  fi
}

# Patch a copy of the RTL, run one run, and expect the named case of it to fail. A run whose other cases fail
# on the RTL as it is cannot show a fault by its verdict alone.
expect_case_failure() {
  local patch=$1
  local run=$2
  local case_name=$3
  local name
  local line
  name=$(basename "$patch" .patch)
  echo "faults: $name, case $case_name"
  patched_copy "$patch" "$name" || return
  BENCH_RTL="$work/$name/rtl" BENCH_WORK="$work/$name/bench" bash "$root/tb/run_bench.sh" "$simulator" "$run" \
    > "$work/$name/log" 2>&1
  line=$(grep -h -m 1 "^CASE $case_name " "$work/$name/bench/$simulator/$run.log" 2>/dev/null)
  case "$line" in
    "CASE $case_name FAIL"*)
      echo "faults: $name caught"
      echo "    $line" | cut -c1-164
      ;;
    "")
      echo "faults: $name MISSED, run $run printed no line of case $case_name (log $work/$name/log)"
      missed=$((missed + 1))
      ;;
    *)
      echo "faults: $name MISSED, case $case_name passed (log $work/$name/log)"
      missed=$((missed + 1))
      ;;
  esac
}

# APB around a core reset
expect_failure "$root/tests/faults/bench_apb_waits_for_link.patch" reset_alone reset_sweep_apb
expect_failure "$root/tests/faults/bench_apb_error_forwards_access.patch" reset_alone reset_sweep_apb
expect_failure "$root/tests/faults/top_bridge_reset_per_side.patch" reset_alone reset_sweep_apb

# Strobes paired with rounds, across a flush and a sample reset
expect_case_failure "$root/tests/faults/chain_takeover_sets_claim.patch" sign_flow r15_stray_strobe_mark
expect_case_failure "$root/tests/faults/chain_flush_drops_new_claim.patch" sign_flow f1_flush_sweep
expect_case_failure "$root/tests/faults/chain_flush_keeps_claim.patch" sign_flow f1_flush_sweep
expect_case_failure "$root/tests/faults/chain_flush_keeps_bound.patch" sign_flow pairing_flush_after_stray
expect_case_failure "$root/tests/faults/chain_flush_keeps_bound.patch" sign_flow pairing_flush_after_stop
expect_case_failure "$root/tests/faults/chain_flush_cycle_takeover.patch" sign_flow pairing_takeover_flush
expect_case_failure "$root/tests/faults/chain_takeover_cycles_only.patch" sign_flow pairing_takeover_words
expect_case_failure "$root/tests/faults/chain_rx_reset_keeps_takeover.patch" sign_flow f8_gap_first_word_seg1
expect_case_failure "$root/tests/faults/chain_rx_reset_keeps_takeover.patch" sign_flow pairing_rx_reset_after_stop
expect_case_failure "$root/tests/faults/chain_expiry_no_run_on.patch" sign_flow pairing_strobe_lost_idle_words
expect_case_failure "$root/tests/faults/chain_abort_strobe_not_counted.patch" sign_flow pairing_last_gap_word

# Reports and rounds after an abort or a flush
expect_case_failure "$root/tests/faults/chain_report_tag_late.patch" sign_flow r16_abort_behind_last_segment
expect_case_failure "$root/tests/faults/chain_report_segment_late.patch" sign_flow late_signs_one_chain
expect_case_failure "$root/tests/faults/chain_clear_cancels_report.patch" sign_flow r16_abort_behind_last_segment
expect_case_failure "$root/tests/faults/top_checker_no_reuse_close.patch" sign_flow r14_tag_reuse_segment1
expect_case_failure "$root/tests/faults/top_checker_number_at_verdict.patch" sign_flow r14_tag_reuse_segment3
expect_case_failure "$root/tests/faults/chain_abort_clears_always.patch" sign_flow f4_abort_last_gap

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
