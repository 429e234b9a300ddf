#!/usr/bin/env bash
# Testbench runs of fpv_top in both simulators
# Usage: tb/run_bench.sh [verilator|sim|all] [run ...]

set -u
root=$(cd "$(dirname "$0")/.." && pwd)

# Keep the work folder absolute, because each run starts in a folder of its own
work=$(realpath -m "${BENCH_WORK:-${BUILD:-$root/build}/bench/run}")

which=${1:-all}
shift || true

runs=(workload fullrate fp_edges fp_spread mismatch sign_flow reg_rounds backpressure apb_map reset_alone
      reset_sweep_apb reset_sweep_fifo queue_bound)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# The queue bound run has a bench of its own, built from the sign path's units
queue_bound=0
bench_runs=()
for name in "${runs[@]}"; do
  if [ "$name" = queue_bound ]; then
    queue_bound=1
  else
    bench_runs+=("$name")
  fi
done
random_runs=()
if [ ${#bench_runs[@]} -gt 0 ]; then
  random_runs=(reset_alone reset_sweep_apb)
fi

# A patched copy of the RTL may stand in for the design (tb/run_faults.sh)
rtl=${BENCH_RTL:-$root/rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(
  "$root"/model/fpv_model_pkg.sv
  "$root"/tb/fpv_stim_pkg.sv
  "$root"/tb/fpv_tb.sv
  "$rtl"/common/*.v
  "$rtl"/chain/*.v
  "$rtl"/top/*.v
  "$sram"/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  "$root"/tests/unit/models/sg13g2_slgcp_1.v
)
queue_sources=(
  "$root"/tb/fpv_queue_tb.sv
  "$rtl"/top/fpv_sign_intake.v
  "$rtl"/top/fpv_sign_streamer.v
  "$rtl"/chain/fpv_sign_queue.v
  "$rtl"/common/fpv_sram_512x32.v
  "$sram"/RM_IHPSG13_1P_512x32_c2_bm_bist.v
  "$sram"/RM_IHPSG13_1P_core_behavioral_bm_bist.v
)
failed=0

# Judge one run's log as sign-off does: BENCH PASS last of the bench's lines, no failure
judge() {
  local log=$1
  local last
  last=$(grep -E '^(BENCH |\[|FIGURE )' "$log" | tail -1)
  if grep -q 'BENCH FAIL' "$log" || grep -q '%Error' "$log" || [ "$last" != "BENCH PASS" ]; then
    echo FAIL
  else
    echo PASS
  fi
}

report() {
  local simulator=$1 name=$2 log=$3 seconds=$4
  local verdict
  verdict=$(judge "$log")
  printf '%-10s %-18s %s %6.1f s  %s\n' "$simulator" "$name" "$verdict" "$seconds" \
    "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  if [ "$verdict" != PASS ]; then
    failed=1
    grep -m 3 'BENCH FAIL\|%Error' "$log" | sed 's/^/    /'
  fi
}

# Verilator: the model's own check, then the bench built once and each run
if [ "$which" = all ] || [ "$which" = verilator ]; then
  mkdir -p "$work/verilator" "$work/model"
  log=$work/model/verilator.log
  start=$(date +%s.%N)
  (cd "$work/model" && verilator --binary --timing -Wno-fatal --top-module fpv_model_check -o fpv_model_check \
     "$root"/model/fpv_model_pkg.sv "$root"/tb/fpv_model_check.sv > build.log 2>&1 &&
     ./obj_dir/fpv_model_check > "$log" 2>&1) || echo "BENCH FAIL model check did not build or run" >> "$log"
  report verilator model_check "$log" "$(echo "$(date +%s.%N) - $start" | bc)"
  if [ $queue_bound -eq 1 ]; then
    mkdir -p "$work/queue"
    log=$work/queue/verilator.log
    start=$(date +%s.%N)
    (cd "$work/queue" && verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module fpv_queue_tb \
       -o fpv_queue_tb "${queue_sources[@]}" > build.log 2>&1 && ./obj_dir/fpv_queue_tb > "$log" 2>&1) ||
      echo "BENCH FAIL queue bound bench did not build or run" >> "$log"
    report verilator queue_bound "$log" "$(echo "$(date +%s.%N) - $start" | bc)"
  fi
  if [ ${#bench_runs[@]} -gt 0 ]; then
    echo "building the testbench in Verilator"
    if ! (cd "$work/verilator" && verilator --binary --timing -j 4 -Wno-fatal -DFUNCTIONAL --top-module fpv_tb \
          -o fpv_tb "${sources[@]}" > build.log 2>&1); then
      echo "Verilator build failed, see $work/verilator/build.log"
      exit 1
    fi
  fi
  for name in "${bench_runs[@]}"; do
    log=$work/verilator/$name.log
    start=$(date +%s.%N)
    (cd "$root" && "$work/verilator/obj_dir/fpv_tb" "+test=$name" +period_ns=7.8125 > "$log" 2>&1)
    report verilator "$name" "$log" "$(echo "$(date +%s.%N) - $start" | bc)"
  done

  # Resets again from a random start state of every register and memory
  for name in "${random_runs[@]}"; do
    log=$work/verilator/$name.random.log
    start=$(date +%s.%N)
    (cd "$root" && "$work/verilator/obj_dir/fpv_tb" "+test=$name" +period_ns=7.8125 +verilator+rand+reset+2 \
       +verilator+seed+11 > "$log" 2>&1)
    report verilator "$name/random" "$log" "$(echo "$(date +%s.%N) - $start" | bc)"
  done
fi

# The team's simulator, in four states, through its hook in tools/
simulator=${BENCH_SIM:-$root/tools/sim/bench.sh}
if [ "$which" = all ] || [ "$which" = sim ]; then
  mkdir -p "$work/sim"
  log=$work/sim/model_check.log
  start=$(date +%s.%N)
  (cd "$root" && "$simulator" "$work/sim/model" fpv_model_check model/fpv_model_pkg.sv tb/fpv_model_check.sv \
     > "$log" 2>&1)
  report sim model_check "$log" "$(echo "$(date +%s.%N) - $start" | bc)"
  if [ $queue_bound -eq 1 ]; then
    log=$work/sim/queue_bound.log
    start=$(date +%s.%N)
    (cd "$root" && "$simulator" "$work/sim/queue" fpv_queue_tb --define FUNCTIONAL "${queue_sources[@]}" \
       > "$log" 2>&1)
    report sim queue_bound "$log" "$(echo "$(date +%s.%N) - $start" | bc)"
  fi
  for name in "${bench_runs[@]}"; do
    log=$work/sim/$name.log
    start=$(date +%s.%N)
    (cd "$root" && "$simulator" "$work/sim/bench" fpv_tb --define FUNCTIONAL "${sources[@]}" "+test=$name" \
       +period_ns=7.8125 > "$log" 2>&1)
    report sim "$name" "$log" "$(echo "$(date +%s.%N) - $start" | bc)"
  done

  # Resets again from a random start state of the design
  for name in "${random_runs[@]}"; do
    log=$work/sim/$name.random.log
    start=$(date +%s.%N)
    (cd "$root" && "$simulator" "$work/sim/bench" fpv_tb --define FUNCTIONAL --random-start 11 fpv_top \
       "${sources[@]}" "+test=$name" +period_ns=7.8125 > "$log" 2>&1)
    report sim "$name/random" "$log" "$(echo "$(date +%s.%N) - $start" | bc)"
  done
fi

if [ $failed -ne 0 ]; then
  echo "some runs failed"
  exit 1
fi
echo "every run passed"
