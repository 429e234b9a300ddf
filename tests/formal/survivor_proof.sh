#!/usr/bin/env bash
# Proof that a mutant of one module changes nothing that the design reads
# Usage: tests/formal/survivor_proof.sh WORK JOB PATCH [SIGNAL]
# With SIGNAL, every other output and register of the module is first proved equal by induction.
# Exit 0 when both steps pass, 1 on a difference or a counterexample, 2 on no answer or an error

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "$1")
job=$2
patch_file=$(realpath "$3")
signal=${4:-}
budget=${SURVIVOR_PROOF_WALL_S:-600}
name=survivor-proof

# Copy the RTL twice, and apply the mutant to the second copy
rm -rf "$work"
mkdir -p "$work/src"
cp -r "$root/rtl" "$work/design"
cp -r "$root/rtl" "$work/mutant"
if ! patch -s -p1 -d "$work/mutant" --no-backup-if-mismatch < <(sed 's|^\([-+][-+][-+] [ab]/\)rtl/|\1|' "$patch_file"); then
  echo "$name: $(basename "$patch_file") does not apply" | tee "$work/result.txt"
  exit 2
fi
echo "$name: $(basename "$patch_file") against the RTL in $work"

# Rename the mutated module, and keep the others from the design's copy
changed=$( (diff -rq "$work/design" "$work/mutant" || true) | awk '{print $4}')
if [ "$(echo "$changed" | wc -w)" -ne 1 ]; then
  echo "$name: the mutant must change exactly one file" | tee "$work/result.txt"
  exit 2
fi
module=$(basename "$changed" .v)
cp "$work"/design/common/*.v "$work"/design/chain/*.v "$work"/design/top/*.v "$work/src/"
sed "s/^module $module /module ${module}_mutant /" "$changed" > "$work/src/${module}_mutant.v"
cp "$root"/tests/formal/*.sv "$work/src/"

# Step 1: the module's other outputs and registers, from equal states
if [ -n "$signal" ]; then
  echo "$name: step 1, $module against its mutant but $signal"
  sed -e "s/@MODULE@/$module/g" -e "s/@SIGNAL@/$signal/g" "$root/tests/formal/survivor_outputs.ys" > "$work/src/outputs.ys"
  if (cd "$work/src" && yosys -q -l ../outputs.log outputs.ys > /dev/null 2>&1); then
    sed -n '/Executing EQUIV_STATUS/,$p' "$work/outputs.log" | grep -E "Of those|proven!" | sed "s/^ */$name: /"
  else
    grep -E "unproven|ERROR" "$work/outputs.log" | head -5 | sed "s/^ */$name: /"
    echo "$name: $job failed at step 1" | tee "$work/result.txt"
    exit 1
  fi
fi

# List the sources after the job's script
{
  cat "$root/tests/formal/$job.sby"
  for file in "$work"/src/*; do
    echo "$(basename "$file") $file"
  done
} > "$work/$job.sby"

# Step 2: the model checker within the budget
echo "$name: step 2, $job, budget $budget s"
start=$SECONDS
status=0
(cd "$work" && timeout "$budget" sby -f "$job.sby" > sby.log 2>&1) || status=$?
seconds=$((SECONDS - start))
(grep -E "summary: (engine|  failed)|DONE" "$work/sby.log" || true) | sed 's/^SBY *[0-9:]* *\['"$job"'\] */'"$name"': /'

# Judge the run from the log, never from the exit code alone
if [ $status -eq 0 ] && grep -q "DONE (PASS" "$work/sby.log"; then
  echo "$name: $job proved in $seconds s" | tee "$work/result.txt"
  exit 0
fi
if grep -q "DONE (FAIL" "$work/sby.log"; then
  steps=$(sed -n -e 's/.*was asserted in frame \([0-9]*\).*/\1/p' -e 's/.*failed assertion .* step \([0-9]*\)$/\1/p' "$work/sby.log" | head -1)
  echo "$name: $job failed with a counterexample of ${steps:-unknown} steps after $seconds s" | tee "$work/result.txt"
  exit 1
fi
if [ $status -eq 124 ]; then
  echo "$name: $job gave no answer within $budget s" | tee "$work/result.txt"
else
  echo "$name: $job gave no answer, the model checker ended with exit $status (log $work/sby.log)" | tee "$work/result.txt"
fi
exit 2
