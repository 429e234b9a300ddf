#!/bin/bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
LOG_DIR=$BUILD/ci
mkdir -p "$LOG_DIR"
passed=0
failed=0
listed=0
failures=()

# Own checks that miss a target stand in signoff/pending under a key without a colon
pending_reason() {
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; exit }' signoff/pending 2>/dev/null
}

# Run one step, with its log kept under build/ci
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: step $name: $*"
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    echo "ci: step $name passed ($((SECONDS - start)) s)"
    passed=$((passed + 1))
    return 0
  fi
  tail -n 25 "$LOG_DIR/$name.log"
  local reason
  reason=$(pending_reason "$name")
  if [ -n "$reason" ]; then
    echo "ci: step $name failed and is listed in signoff/pending: $reason"
    listed=$((listed + 1))
    return 1
  fi
  echo "ci: step $name FAILED ($((SECONDS - start)) s), log $LOG_DIR/$name.log"
  failed=$((failed + 1))
  failures+=("$name")
  return 1
}

# Sign-off verdict of a partial run: exit 0 means PASS, PARTIAL or OPEN
signoff_partial() {
  local config=$1
  local out=$2
  shift 2
  signoff run "$config" --out "$out" "$@"
}

# Tools the flow needs
step tools bash -c 'for tool in make python3 signoff verilator yosys openroad; do command -v $tool >/dev/null || { echo "missing $tool"; exit 1; }; done; make -s tools-check'

# Restricted cell views
step kit make kit

# Design, testbench and mutants at both levels
step signoff_function_chain signoff_partial signoff/fpv_chain.toml "$BUILD/ci/signoff_fpv_chain" --only lock,design,bench,mutants
step signoff_function_top signoff_partial signoff/fpv_top.toml "$BUILD/ci/signoff_fpv_top" --only lock,design,bench,mutants

# Synthesis at full size
step synth make synth

# Partition through placement and its views
step place_chain make "$BUILD/fpv_chain/place.odb"
step views_chain make abstract

# Top through placement
step place_top make "$BUILD/fpv_top/place.odb"

# Constraints and taps before routing
step early_chain signoff_partial signoff/fpv_chain.toml "$BUILD/ci/early_fpv_chain" --early "$BUILD/fpv_chain/place.def"
step early_top signoff_partial signoff/fpv_top.toml "$BUILD/ci/early_fpv_top" --early "$BUILD/fpv_top/place.def"

# Cell list and floorplan targets
step audit make audit
step floorplan_chain python3 scripts/check_floorplan.py --level fpv_chain --build "$BUILD"
step floorplan_top python3 scripts/check_floorplan.py --level fpv_top --build "$BUILD"

# Summary
echo "ci: listed misses: $listed"
if [ ${#failures[@]} -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
