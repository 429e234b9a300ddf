#!/usr/bin/env bash
# Bench runs on deliberately broken RTL, each of which must fail

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
work=${BENCH_WORK:-/var/cache/suita-fpv/bench/faults}
missed=0

# Patch a copy of the RTL, run the named runs in Verilator, and expect a failing run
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
  if BENCH_RTL="$work/$name/rtl" BENCH_WORK="$work/$name/bench" bash "$root/tb/run_bench.sh" verilator "$@" \
       > "$work/$name/log" 2>&1; then
    echo "faults: $name MISSED, every run passed (log $work/$name/log)"
    missed=$((missed + 1))
  else
    echo "faults: $name caught"
    grep -m 3 '^verilator .* FAIL\|^    BENCH FAIL' "$work/$name/log" | cut -c1-160 | sed 's/^/    /'
  fi
}

# APB around a core reset
expect_failure "$root/tests/faults/bench_apb_waits_for_link.patch" reset_alone reset_sweep_apb
expect_failure "$root/tests/faults/bench_apb_error_forwards_access.patch" reset_alone reset_sweep_apb

echo "faults: $missed missed"
[ "$missed" -eq 0 ]
