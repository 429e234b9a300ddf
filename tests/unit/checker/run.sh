#!/usr/bin/env bash
# Angle checker unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/unit/checker
seed=${SEED:-1}
rounds=${ROUNDS:-300}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# A patched copy of the RTL may stand in for rtl/
rtl=$(realpath "${CHECKER_RTL:-$root/rtl}")
echo "rtl: $rtl"

sources=(
  "$rtl/top/fpv_angle_checker.v"
  "$rtl/top/fpv_angle_eval.v"
  "$rtl/top/fpv_report_collect.v"
  "$rtl/common/fpv_sram_256x32.v"
  "$kit/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

if [ "${LINT:-1}" = 1 ]; then
  echo "lint: angle checker"
  verilator --lint-only -Wall -DFUNCTIONAL "$root/tests/unit/checker/lint.vlt" "${sources[@]}" --top-module fpv_angle_checker
fi

echo "build: $out"
verilator --binary --timing -j 4 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_angle_checker --Mdir "$out/obj" \
  "$root/tests/unit/checker/tb_angle_checker.sv" "${sources[@]}" > "$out/build.log" 2>&1 \
  || { tail -40 "$out/build.log"; exit 1; }

echo "run: seed $seed, $rounds random rounds"
"$out/obj/Vtb_angle_checker" +verilator+seed+"$seed" +rounds="$rounds" | tee "$out/run_$seed.log"
grep -q "^PASS tb_angle_checker" "$out/run_$seed.log"
