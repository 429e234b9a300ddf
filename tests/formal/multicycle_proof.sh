#!/usr/bin/env bash
# Multicycle proof of the sign buffer reads
# Usage: tests/formal/multicycle_proof.sh WORK [PATCH]
# Exit 0 when every assertion is proved, 1 on a counterexample, 2 on no answer or an error

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "$1")
patch_file=${2:+$(realpath "$2")}
budget=${MULTICYCLE_PROOF_WALL_S:-600}
name=multicycle-proof

# Copy the RTL and apply the patch, if one is given
rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"
if [ -n "$patch_file" ]; then
  echo "$name: $(basename "$patch_file") on a copy of the RTL in $work"
  if ! patch -s -p1 -d "$work" --no-backup-if-mismatch < "$patch_file"; then
    echo "$name: the patch does not apply" | tee "$work/result.txt"
    exit 2
  fi
else
  echo "$name: the RTL in $work"
fi

# List the sources after the job's script
sources=(
  "$root/tests/formal/sign_buffer_model.sv"
  "$work/rtl/common/fpv_sram_512x32.v"
  "$work/rtl/top/fpv_sign_intake.v"
  "$work/rtl/top/fpv_sign_streamer.v"
  "$root/tests/formal/sign_read_proof.sv"
)
{
  cat "$root/tests/formal/sign_read.sby"
  for file in "${sources[@]}"; do
    echo "$(basename "$file") $file"
  done
} > "$work/sign_read.sby"

# Run the model checker within the budget
echo "$name: PDR on the sign intake and streamer from reset, budget $budget s"
start=$SECONDS
status=0
(cd "$work" && timeout "$budget" sby -f sign_read.sby > sby.log 2>&1) || status=$?
seconds=$((SECONDS - start))
(grep -E "summary: (engine|  failed)|DONE" "$work/sby.log" || true) | sed 's/^SBY *[0-9:]* *\[sign_read\] */'"$name"': /'

# Judge the run from the log, never from the exit code alone
if [ $status -eq 0 ] && grep -q "DONE (PASS" "$work/sby.log"; then
  proved=$(grep -c "Proved output" "$work/sby.log")
  echo "$name: proved, $proved assertions by PDR in $seconds s" | tee "$work/result.txt"
  exit 0
fi
if grep -q "DONE (FAIL" "$work/sby.log" && grep -q "Assert failed in fpv_sign_read_proof" "$work/sby.log" &&
   [ -s "$work/sign_read/engine_0/trace.vcd" ]; then
  steps=$(sed -n 's/.*failed assertion .* step \([0-9]*\).*/\1/p' "$work/sby.log" | head -1)
  where=$(sed -n 's/.*failed assertion .* at \([^ ]*\) step.*/\1/p' "$work/sby.log" | head -1)
  echo "$name: failed with a counterexample of $steps cycles at $where (trace $work/sign_read/engine_0/trace.vcd)" |
    tee "$work/result.txt"
  exit 1
fi
if [ $status -eq 124 ]; then
  echo "$name: no answer within $budget s" | tee "$work/result.txt"
else
  echo "$name: no answer, the model checker ended with exit $status (log $work/sby.log)" | tee "$work/result.txt"
fi
exit 2
