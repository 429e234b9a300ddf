#!/bin/bash
# Flat timing of the block, one session for each mode and corner
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "${BUILD:-$root/build}")
out=$(realpath -m "${FLAT_OUT:-$build/flat_timing}")
timer=${STA:-sta}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
mkdir -p "$out"
failed=0

# Read the constraints from the project's root, as sign-off does
cd "$root" || exit 1

# Check the timer before the sessions
if ! command -v "$timer" > /dev/null; then
  echo "flat timing: FAIL, no timer $timer"
  exit 1
fi

# Note parasitics that do not change with the corner
for level in fpv_chain fpv_top; do
  if cmp -s "$build/$level/final.slow.spef" "$build/$level/final.fast.spef"; then
    echo "flat timing: note: $level has the same parasitics at the slow and the fast corner"
  fi
done

# Time each mode and corner in a session of its own, so that no corner takes another's delays
for mode in $modes; do
  for corner in $corners; do
    session=${mode}_$corner
    log=$out/flat_timing_$session.log
    rm -f "$out/flat_timing_$session".{txt,rpt,annotation,clock_slew}
    echo "flat timing: $mode mode, $corner corner, log $log"
    start=$(date +%s%N)
    MODE=$mode CORNER=$corner BUILD=$build FLAT_OUT=$out "$timer" -no_init -threads "${THREADS:-4}" -exit \
      "$root/scripts/flat_timing.tcl" > "$log" 2>&1
    status=$?
    tenths=$((($(date +%s%N) - start) / 100000000))
    seconds=$((tenths / 10)).$((tenths % 10))
    grep '^flat timing: \(.* unannotated\|setup\|hold\|reset\|port\|sign broadcast\|core-clock skew\|clock slew\)' "$log"
    verdict=$(grep '^FLAT TIMING \(PASS\|FAIL\)' "$log" | tail -n 1)

    # Pass a session only on its own verdict and a clean exit
    if [ "$status" -eq 0 ] && [ "$verdict" = "FLAT TIMING PASS" ]; then
      echo "flat timing: $session passed in $seconds s"
    elif [ -n "$verdict" ]; then
      echo "$verdict"
      echo "flat timing: $session FAILED in $seconds s (exit $status)"
      failed=1
    else
      tail -n 15 "$log"
      echo "flat timing: $session FAILED in $seconds s with no verdict (exit $status)"
      failed=1
    fi
  done
done

# Tabulate the figures, and fail on a session that wrote none
echo
printf '%-6s %-5s %9s %10s %9s %10s %8s %10s %7s\n' mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS" skew "clock slew" seconds
for mode in $modes; do
  for corner in $corners; do
    figures=$out/flat_timing_${mode}_$corner.txt
    row=$(awk '
      { value[$1] = $2 }
      END {
        split("setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns core_clock_skew_ns clock_slew_worst_ns seconds", keys, " ")
        line = ""
        for (i = 1; i <= 7; i++) {
          if (!(keys[i] in value)) { print "missing " keys[i]; exit }
          line = line " " value[keys[i]]
        }
        print line
      }' "$figures" 2>/dev/null)
    if [ -z "$row" ] || [[ "$row" == missing* ]]; then
      echo "flat timing: $figures is missing or unreadable (${row:-no file})"
      failed=1
      continue
    fi
    printf '%-6s %-5s %9s %10s %9s %10s %8s %10s %7s\n' "$mode" "$corner" $row
  done
done

if [ "$failed" -ne 0 ]; then
  echo "FLAT TIMING FAIL"
  exit 1
fi
echo "FLAT TIMING PASS"
