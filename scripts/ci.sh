#!/bin/bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOG_DIR=$BUILD/ci
rm -f "$LOG_DIR"/*.result "$LOG_DIR/steps"
mkdir -p "$LOG_DIR"

# Each layout, equivalence and sign-off run takes four threads, so that the side-by-side runs
# stay within the machine
export THREADS=4
SIGNOFF_CORES=4
ci_start=$SECONDS

# Own checks that miss a target stand in signoff/pending under a key without a colon
pending_reason() {
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending 2>/dev/null
}

# Run one step, with its log and result kept under build/ci
step() {
  local name=$1
  shift
  local start=$SECONDS
  local result=passed
  echo "$name" >> "$LOG_DIR/steps"
  echo "ci: step $name: $*"
  if ! "$@" > "$LOG_DIR/$name.log" 2>&1; then
    tail -n 25 "$LOG_DIR/$name.log" | sed "s/^/ci: $name| /"
    local reason
    reason=$(pending_reason "$name")
    if [ -n "$reason" ]; then
      result=listed
      echo "ci: step $name failed and is listed in signoff/pending: $reason"
    else
      result=FAILED
    fi
  fi
  echo "$result $((SECONDS - start))" > "$LOG_DIR/$name.result"
  echo "ci: step $name $result ($((SECONDS - start)) s, log $LOG_DIR/$name.log)"
  [ "$result" = passed ]
}

# Record a step that cannot run because an earlier one failed
not_run() {
  local name=$1
  local needed=$2
  echo "$name" >> "$LOG_DIR/steps"
  echo "needs $needed, which failed" > "$LOG_DIR/$name.log"
  echo "FAILED 0" > "$LOG_DIR/$name.result"
  echo "ci: step $name FAILED: not run, it needs $needed"
}

# Sign-off verdict of a partial run: exit 0 means PASS, PARTIAL or OPEN
signoff_partial() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" --out "$out" -j "$SIGNOFF_CORES" "$@"
}

# Layout of one level through detailed routing, ECO and GDS, then its checks. The early sign-off
# of the placed DEF and the equivalence proof of the routed netlist run beside the later stages.
layout_level() {
  local level=$1
  local short=$2
  if ! step "${short}_place" make "$BUILD/$level/place.odb"; then
    for name in "early_$short" "${short}_route" "check_layout_$short" "equivalence_$short" "${short}_gds"; do
      not_run "$name" "${short}_place"
    done
    return 1
  fi
  step "early_$short" signoff_partial "signoff/$level.toml" "$BUILD/ci/early_$level" --early "$BUILD/$level/place.def" &
  local early=$!
  if ! step "${short}_route" make "$BUILD/$level/final.odb"; then
    for name in "check_layout_$short" "equivalence_$short" "${short}_gds"; do
      not_run "$name" "${short}_route"
    done
    wait "$early"
    return 1
  fi
  step "check_layout_$short" make "check-layout-$level"
  step "equivalence_$short" make "equivalence-$level" &
  local proof=$!
  step "${short}_gds" make "$BUILD/$level/final.gds"
  local streamed=$?
  wait "$early" "$proof"
  return $streamed
}

# Tools the flow needs
step tools bash -c 'for tool in make python3 signoff verilator yosys sby openroad; do command -v $tool >/dev/null || { echo "missing $tool"; exit 1; }; done; make -s tools-check'

# Restricted cell views
step kit make kit

# Design, testbench, mutants and coverage of both levels, beside the layout
(
  step signoff_function_chain signoff_partial signoff/fpv_chain.toml "$BUILD/ci/signoff_fpv_chain" \
    --only lock,design,bench,mutants,coverage &
  step signoff_function_top signoff_partial signoff/fpv_top.toml "$BUILD/ci/signoff_fpv_top" \
    --only lock,design,bench,mutants,coverage &
  wait
) &
function_job=$!

# Multicycle proof of the sign buffer reads and its bad inputs, the project's own fault run, the
# angle checker's unit test at four seeds, and the proofs of the top's and the partition's mutant
# survivors with their bad inputs, beside the layout
(
  step multicycle_proof make multicycle-proof
  step multicycle_proof_faults make multicycle-proof-faults
  step project_faults make project-faults
  step unit_checker make unit-checker UNIT_CHECKER_SEEDS="1 2 5 7"
  step survivor_proofs make survivor-proofs
  step survivor_proofs_faults make survivor-proofs-faults
  step pair_proofs make pair-proofs
  step pair_proofs_faults make pair-proofs-faults
) &
proof_job=$!

# Synthesis and layout at full size, the partition first, since the top reads its views
if step synth make synth; then
  if layout_level fpv_chain chain && step chain_views make abstract; then
    layout_level fpv_top top
  else
    not_run top_layout "the partition's layout and views"
  fi
else
  not_run layout synth
fi

# Cell list, floorplan targets and the layout check's bad inputs
step audit make audit
step floorplan_chain python3 scripts/check_floorplan.py --level fpv_chain --build "$BUILD"
step floorplan_top python3 scripts/check_floorplan.py --level fpv_top --build "$BUILD"
step check_faults make check-faults

# Pins of both routed levels against their tables, and the check's bad inputs
if [ "$(cat "$LOG_DIR/chain_route.result" "$LOG_DIR/top_route.result" 2>/dev/null | grep -c '^passed')" -eq 2 ]; then
  step pins make pins
  step pins_faults make pins-faults
else
  not_run pins "the routed layouts of both levels"
  not_run pins_faults "the routed layouts of both levels"
fi

# Cells of the merged GDS, once both levels are streamed, and the check's bad inputs
step gds_check_faults make gds-check-faults
if [ "$(cat "$LOG_DIR/chain_gds.result" "$LOG_DIR/top_gds.result" 2>/dev/null | grep -c '^passed')" -eq 2 ]; then
  step gds_check make gds-check
else
  not_run gds_check "the GDS of both levels"
fi

# Reset paths to the APB outputs on the top's final netlist, and the bad input, a faulty top
# synthesized against the partition's views
if [ "$(cat "$LOG_DIR/top_route.result" 2>/dev/null | cut -d' ' -f1)" = passed ]; then
  step reset_paths make reset-paths
else
  not_run reset_paths "the top's routed layout"
fi
if [ "$(cat "$LOG_DIR/chain_views.result" 2>/dev/null | cut -d' ' -f1)" = passed ]; then
  step reset_paths_faults make reset-paths-faults
else
  not_run reset_paths_faults "the partition's views"
fi

# Paths from each reset's assertion to registers that it does not clear, and the bad input
step reset_assertion make reset-assertion
step reset_assertion_faults make reset-assertion-faults

wait "$function_job" "$proof_job"

# Summary, with each step's time
passed_count=0
failed=()
listed=0
echo "ci: step times"
while read -r name; do
  read -r result seconds < "$LOG_DIR/$name.result"
  printf 'ci:   %-24s %-7s %5d s\n' "$name" "$result" "$seconds"
  case $result in
    passed) passed_count=$((passed_count + 1)) ;;
    listed) listed=$((listed + 1)) ;;
    *) failed+=("$name") ;;
  esac
done < "$LOG_DIR/steps"
echo "ci: total $((SECONDS - ci_start)) s"
echo "ci: listed misses: $listed"
if [ ${#failed[@]} -gt 0 ]; then
  echo "ci: failed steps: ${failed[*]}"
fi
echo "$passed_count passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
