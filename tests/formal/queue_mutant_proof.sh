#!/usr/bin/env bash
# Proof that a mutant of the sign queue changes nothing that leaves the queue and timeline
# Usage: tests/formal/queue_mutant_proof.sh WORK [PATCH] [pending]
# Without a patch, or with one of the streamer, the lemmas of the queue that the pair proof assumes
# are proved instead. The level bound is always proved or assumed, and the lemma on the pending
# registers with pending.
# Exit 0 when every assertion is proved, 1 on a counterexample, 2 on no answer or an error

set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "$1")
patch_file=${2:+$(realpath "$2")}
defines=
if [ "${3:-}" = pending ]; then
  defines=-DPENDING_LEMMA
fi
budget=${QUEUE_PROOF_WALL_S:-1200}
name=queue-mutant-proof

# Copy the RTL and apply the patch, if one is given
taps=$(sed -n 's/^ *parameter TAPS = \([0-9]*\).*/\1/p' "$root/rtl/chain/fpv_chain.v")
rm -rf "$work"
mkdir -p "$work/copy" "$work/src"
cp "$root/rtl/chain/fpv_sign_queue.v" "$work/src/"
cp -r "$root/rtl" "$work/copy/rtl"
changed=
if [ -n "$patch_file" ]; then
  echo "$name: $(basename "$patch_file") in $work"
  if ! patch -s -p1 -d "$work/copy" --no-backup-if-mismatch < "$patch_file"; then
    echo "$name: the patch does not apply" | tee "$work/result.txt"
    exit 2
  fi
  changed=$( (cd "$work/copy" && diff -rq "$root/rtl" rtl || true) | awk '{print $4}')
fi
case "$changed" in
  ""|rtl/top/fpv_sign_streamer.v)
    job=queue_lemma
    task=pdr
    what="the streamer and the design's queue"
    # PDR gave no answer on the pending lemma within 2,400 s, so that lemma is proved by induction
    # over its own invariants
    if [ -n "$defines" ]; then
      task=induction
    fi
    top=fpv_queue_lemma_proof
    cp "$work/copy/rtl/top/fpv_sign_streamer.v" "$work/src/"
    cp "$root/tests/formal/queue_lemma_proof.sv" "$work/src/"
    [ -n "$changed" ] || echo "$name: lemmas of the design's queue in $work"
    ;;
  rtl/chain/fpv_sign_queue.v)
    # Design and mutant side by side, the timeline at the partition's TAPS
    job=sign_queue_mutant
    task=induction
    what="the streamer, both queues and both timelines"
    top=fpv_sign_queue_pair_proof
    cp "$root/rtl/top/fpv_sign_streamer.v" "$root/rtl/chain/fpv_round_timeline.v" "$work/src/"
    sed 's/^module fpv_sign_queue /module fpv_sign_queue_mutant /' "$work/copy/rtl/chain/fpv_sign_queue.v" \
      > "$work/src/fpv_sign_queue_mutant.v"
    sed "s/@TAPS@/$taps/" "$root/tests/formal/sign_queue_pair_proof.sv" > "$work/src/sign_queue_pair_proof.sv"
    ;;
  *)
    echo "$name: the patch must change one of fpv_sign_queue.v and fpv_sign_streamer.v alone" | tee "$work/result.txt"
    exit 2
    ;;
esac
{
  sed -e "s/@TOP@/$top/g" -e "s/@DEFINES@/$defines/" -e "s/@FILES@/$(cd "$work/src" && echo *)/" \
    "$root/tests/formal/sign_queue_mutant.sby"
  for file in "$work"/src/*; do
    echo "$(basename "$file") $file"
  done
} > "$work/$job.sby"

# Run the model checker within the budget
echo "$name: $task on $what from reset (TAPS $taps${defines:+, $defines}), budget $budget s"
start=$SECONDS
status=0
(cd "$work" && timeout "$budget" sby -f $job.sby $task > sby.log 2>&1) || status=$?
seconds=$((SECONDS - start))
(grep -E "summary: (engine|  failed)|DONE" "$work/sby.log" || true) | sed 's/^SBY *[0-9:]* *\['$job'_'$task'\] */'"$name"': /'

# Judge the run from the log, never from the exit code alone
if [ $status -eq 0 ] && grep -q "DONE (PASS" "$work/sby.log"; then
  echo "$name: proved by $task in $seconds s" | tee "$work/result.txt"
  exit 0
fi
if grep -q "DONE (FAIL" "$work/sby.log" && [ -n "$(ls "$work/${job}_$task"/engine_0/trace*.vcd 2>/dev/null)" ]; then
  steps=$(sed -n 's/.*failed assertion .* step \([0-9]*\).*/\1/p' "$work/sby.log" | head -1)
  where=$(sed -n 's/.*failed assertion .* at \([^ ]*\) step.*/\1/p' "$work/sby.log" | head -1)
  echo "$name: failed with a counterexample of $steps cycles at $where (trace in $work/${job}_$task/engine_0)" |
    tee "$work/result.txt"
  exit 1
fi
if [ $status -eq 124 ]; then
  echo "$name: no answer within $budget s" | tee "$work/result.txt"
else
  echo "$name: no answer, the model checker ended with exit $status (log $work/sby.log)" | tee "$work/result.txt"
fi
exit 2
