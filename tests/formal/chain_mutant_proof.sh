#!/usr/bin/env bash
# Proof that a mutant of the correlator, the bank control or the first-path search changes no output
# of the partition
# Usage: tests/formal/chain_mutant_proof.sh WORK PATCH [column | state [REGISTER ...]]
# With column, a mutant of the correlator's tap array is proved on column 6 and the controls. With
# state, a mutant of the back end is proved by induction on the equality of every register, the
# named registers (paths below the back end) compared out of reset only, and those named after a
# minus sign not compared.
# Exit 0 when every assertion is proved, 1 on a counterexample, 2 on no answer or an error

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "$1")
patch_file=$(realpath "$2")
budget=${CHAIN_PROOF_WALL_S:-1800}
name=chain-mutant-proof

# Copy the RTL and apply the mutant
rm -rf "$work"
mkdir -p "$work/copy" "$work/src"
cp -r "$root/rtl" "$work/copy/rtl"
echo "$name: $(basename "$patch_file") in $work"
if ! patch -s -p1 -d "$work/copy" --no-backup-if-mismatch < "$patch_file"; then
  echo "$name: the patch does not apply" | tee "$work/result.txt"
  exit 2
fi
changed=$( (cd "$work/copy" && diff -rq "$root/rtl" rtl || true) | awk '{print $4}')
top=fpv_chain_pair_proof
case "$changed" in
  rtl/chain/fpv_correlator.v)
    unit=fpv_correlator
    top=fpv_front_pair_proof
    if [ "${3:-}" = column ]; then
      top=fpv_column_pair_proof
    fi
    ;;
  rtl/chain/fpv_cir_bank_ctrl.v)
    unit=fpv_cir_bank_ctrl
    banks=fpv_cir_bank_ctrl_mutant
    first_path=fpv_first_path
    ;;
  rtl/chain/fpv_first_path.v)
    unit=fpv_first_path
    banks=fpv_cir_bank_ctrl
    first_path=fpv_first_path_mutant
    ;;
  *)
    echo "$name: the patch must change one of fpv_correlator.v, fpv_cir_bank_ctrl.v and fpv_first_path.v alone" | tee "$work/result.txt"
    exit 2
    ;;
esac

# The units before the mutant once, and the mutant's unit with all after it twice
taps=$(sed -n 's/^ *parameter TAPS = \([0-9]*\).*/\1/p' "$root/rtl/chain/fpv_chain.v")
cp "$root/rtl/common/fpv_clock_gate.v" "$root/tests/formal/chain_pair_cells.sv" "$work/src/"
sed "s/^module $unit /module ${unit}_mutant /" "$work/copy/$changed" > "$work/src/mutant.v"
job=chain_pair
mode=${3:-}
if [ "$mode" = state ]; then
  job=chain_state
fi
if [ $top = fpv_column_pair_proof ]; then
  what="column 6 and the controls of the correlator"
  job=column_pair
  cp "$root/rtl/chain/fpv_round_timeline.v" "$root/rtl/chain/fpv_correlator.v" "$root/rtl/chain/fpv_tap_pair.v" \
    "$root/tests/unit/models/sg13g2_slgcp_1.v" "$work/src/"
  rm "$work/src/chain_pair_cells.sv"
  sed "s/@TAPS@/$taps/" "$root/tests/formal/column_pair_proof.sv" > "$work/src/column_pair_proof.sv"
elif [ $top = fpv_front_pair_proof ]; then
  what="the timeline and correlator"
  cp "$root/rtl/chain/fpv_round_timeline.v" "$root/rtl/chain/fpv_correlator.v" "$work/src/"
  sed "s/@TAPS@/$taps/" "$root/tests/formal/front_pair_proof.sv" > "$work/src/front_pair_proof.sv"
else
  what="the back end"
  for file in fpv_round_timeline fpv_correlator fpv_cir_bank_ctrl fpv_first_path fpv_phase_cordic fpv_report; do
    cp "$root/rtl/chain/$file.v" "$work/src/"
  done
  cp "$root/rtl/common/fpv_sram_256x64.v" "$work/src/"
  sed -e "s/@NAME@/fpv_back_end_design/" -e "s/@BANKS@/fpv_cir_bank_ctrl/" -e "s/@FIRST_PATH@/fpv_first_path/" \
    "$root/tests/formal/back_end_pair.sv" > "$work/src/back_end_design.sv"
  sed -e "s/@NAME@/fpv_back_end_mutant/" -e "s/@BANKS@/$banks/" -e "s/@FIRST_PATH@/$first_path/" \
    "$root/tests/formal/back_end_pair.sv" > "$work/src/back_end_mutant.sv"
  sed "s/@TAPS@/$taps/" "$root/tests/formal/chain_pair_proof.sv" > "$work/src/chain_pair_proof.sv"
  if [ "$mode" = state ]; then
    # List the back end's registers from the design's copy
    shift 3
    relaxed=" $* "
    files=$(cd "$work/src" && echo *)
    (cd "$work/src" && yosys -q -p "read_slang --top fpv_chain_pair_proof $files; cutpoint -blackbox;
       memory_map -rom-only; prep -top fpv_chain_pair_proof; tee -q -o ../registers.txt select -list t:\$dff t:\$adff t:\$aldff t:\$dffe t:\$adffe %co:+[Q] w:u_design.* %i" \
       > ../registers.log 2>&1) || { echo "$name: the register list failed (see $work/registers.log)"; exit 2; }
    {
      echo "  wire        same_state ="
      sed -n 's/.*\$driver\$u_design\.//p' "$work/registers.txt" | sort -u | while read -r register; do
        if [ "${relaxed/ -$register /}" != "$relaxed" ]; then
          continue
        elif [ "${relaxed/ $register /}" != "$relaxed" ]; then
          echo "    (!rst_n || u_mutant.$register == u_design.$register) &&"
        else
          echo "    u_mutant.$register == u_design.$register &&"
        fi
      done
      echo "    1'b1;"
    } > "$work/src/same_state.svh"
    echo "$name: $(grep -c u_design "$work/src/same_state.svh") registers compared${*:+, $* out of reset only}"
  fi
fi
{
  sed -e "s/@TOP@/$top/g" -e "s/@FILES@/$(cd "$work/src" && ls | grep -v '\.svh$' | tr '\n' ' ')/" "$root/tests/formal/$job.sby"
  for file in "$work"/src/*; do
    echo "$(basename "$file") $file"
  done
} > "$work/$job.sby"

# Run the model checker within the budget
engine=$(sed -n "/^\[engines\]/,/^\[/{/^[a-z]/p}" "$root/tests/formal/$job.sby" | head -1)
echo "$name: $engine on $what of the design and of the mutant from reset (TAPS $taps), budget $budget s"
start=$SECONDS
status=0
(cd "$work" && timeout "$budget" sby -f $job.sby > sby.log 2>&1) || status=$?
seconds=$((SECONDS - start))
(grep -E "summary: (engine|  failed)|DONE" "$work/sby.log" || true) | sed 's/^SBY *[0-9:]* *\['$job'\] */'"$name"': /'

# Judge the run from the log, never from the exit code alone
if [ $status -eq 0 ] && grep -q "DONE (PASS" "$work/sby.log"; then
  echo "$name: proved by $engine in $seconds s" | tee "$work/result.txt"
  exit 0
fi
if grep -q "DONE (FAIL" "$work/sby.log" && [ -s "$work/$job/engine_0/trace.vcd" ]; then
  # Take the step from the engine's frame, since the summary leaves it out for a failure in step 0
  steps=$(sed -n -e 's/.*was asserted in frame \([0-9]*\).*/\1/p' -e 's/.*failed assertion .* step \([0-9]*\)$/\1/p' "$work/sby.log" | head -1)
  where=$(sed -n 's/.*failed assertion .* at \([^ ]*\).*/\1/p' "$work/sby.log" | head -1)
  echo "$name: failed with a counterexample at step $steps on $where (trace $work/$job/engine_0/trace.vcd)" |
    tee "$work/result.txt"
  exit 1
fi
if [ $status -eq 124 ]; then
  echo "$name: no answer within $budget s" | tee "$work/result.txt"
else
  echo "$name: no answer, the model checker ended with exit $status (log $work/sby.log)" | tee "$work/result.txt"
fi
exit 2
