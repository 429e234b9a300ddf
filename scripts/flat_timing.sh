#!/bin/bash
# Flat timing of the block at the slow and fast corners, one session each
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build}
out=${FLAT_OUT:-$build/flat_timing}
mkdir -p "$out"
failed=0

# Time each corner in a session of its own, so that no corner takes another's delays
for corner in slow fast; do
  echo "flat timing: $corner corner, log $out/flat_timing_$corner.log"
  if CORNER=$corner BUILD=$build FLAT_OUT=$out "${STA:-sta}" -no_init -threads "${THREADS:-4}" -exit \
      "$root/scripts/flat_timing.tcl" > "$out/flat_timing_$corner.log" 2>&1; then
    grep '^flat timing: \(setup\|hold\|core\)\|^FLAT' "$out/flat_timing_$corner.log"
  else
    grep '^flat timing: \(setup\|hold\|core\)\|^FLAT\|Error' "$out/flat_timing_$corner.log" || tail -20 "$out/flat_timing_$corner.log"
    failed=1
  fi
done

# Hold the skew to the target from the figures of both corners
python3 "$root/scripts/check_targets.py" --build "$build" skew --report "$out/flat_timing_slow.txt" --report "$out/flat_timing_fast.txt" || failed=1
exit $failed
