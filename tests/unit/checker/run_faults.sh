#!/usr/bin/env bash
# Angle checker testbench against deliberate faults
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$root/build}/unit/checker_faults
rounds=${ROUNDS:-100}
rtl=$(realpath "${CHECKER_RTL:-$root/rtl}")
failed=0
echo "rtl: $rtl"

for patch in "$root"/tests/unit/checker/faults/*.patch; do
  name=$(basename "$patch" .patch)
  tree=$out/$name
  rm -rf "$tree"
  mkdir -p "$tree"
  cp -r "$rtl" "$tree/rtl"

  # Apply the fault to a copy of the RTL
  if ! patch -s -p1 -d "$tree" < "$patch"; then
    echo "fault $name: patch does not apply"
    failed=1
    continue
  fi

  # The testbench must fail on it
  if LINT=0 CHECKER_RTL="$tree/rtl" BUILD="$tree/build" ROUNDS="$rounds" "$root/tests/unit/checker/run.sh" > "$tree/run.log" 2>&1; then
    echo "fault $name: not detected"
    failed=1
  elif grep -q "^\[.*ERROR" "$tree/run.log"; then
    echo "fault $name: detected, $(grep -c '^\[.*ERROR' "$tree/run.log") errors, first: $(grep -m1 '^\[.*ERROR' "$tree/run.log")"
  else
    echo "fault $name: run failed without a check firing"
    tail -5 "$tree/run.log"
    failed=1
  fi
done

exit $failed
