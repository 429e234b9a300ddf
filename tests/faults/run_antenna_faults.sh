#!/bin/bash
# Bad inputs of the strict antenna check
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${1:-$root/build/antenna_cases}")
cases=$root/tests/cases/antenna
python=${PYTHON:-python3}
check=$root/scripts/antenna_strict.sh
rm -rf "$work"
mkdir -p "$work"
missed=0
lefs=()
for lef in ${LEFS:-}; do
  lefs+=(--lef "$lef")
done

# Run one case and compare its outcome with the expected one (pass or fail) and its last line
expect() {
  local name=$1
  local outcome=$2
  local verdict=$3
  shift 3
  echo "antenna cases: $name"
  if "$@" > "$work/$name.log" 2>&1; then result=pass; else result=fail; fi
  if [ "$result" = "$outcome" ] && grep -q -F -- "$verdict" "$work/$name.log"; then
    echo "antenna cases: $name gave $result: $(grep -m1 -F -- "$verdict" "$work/$name.log" | cut -c1-160)"
  else
    echo "antenna cases: $name MISSED, it gave $result without \"$verdict\" (log $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# Draw the case layouts: gates at ratios of 150 and 210, one more at 300, one at 150 alone, and
# the first two in a cell placed twice
"$python" "$cases/antenna_gds.py" --ratio 150 --ratio 210 --out "$work/listed.gds" || exit 1
"$python" "$cases/antenna_gds.py" --ratio 150 --ratio 210 --ratio 300 --out "$work/high.gds" || exit 1
"$python" "$cases/antenna_gds.py" --ratio 150 --out "$work/clean.gds" || exit 1
"$python" "$cases/antenna_gds.py" --ratio 150 --ratio 210 --parent antenna_parent --at 0 --at 100 \
  --out "$work/parent.gds" || exit 1
place=(--def "antenna_case=$cases/antenna_case.def" "${lefs[@]}")

# Judge each layout
expect listed pass "ANTENNA PASS" \
  env THREADS=1 bash "$check" "$work/listed.gds" antenna_case "$work/listed" "${place[@]}" --pending "$cases/pending_listed"
expect unlisted fail "FAIL   Ant.b_Metal1     ratio 210.0" \
  env THREADS=1 bash "$check" "$work/listed.gds" antenna_case "$work/unlisted" "${place[@]}" --pending "$cases/pending_none"
expect over_allowance fail "FAIL   Ant.b_Metal1     ratio 300.0" \
  env THREADS=1 bash "$check" "$work/high.gds" antenna_case "$work/high" "${place[@]}" --pending "$cases/pending_listed"
expect stale_row fail "no gate needs it; remove that row" \
  env THREADS=1 bash "$check" "$work/clean.gds" antenna_case "$work/clean" "${place[@]}" --pending "$cases/pending_listed"
expect second_placement fail "FAIL   Ant.b_Metal1     ratio 210.0  limit 200 at (0.50, 10.50) of u_right u_right/u_listed" \
  env THREADS=1 bash "$check" "$work/parent.gds" antenna_parent "$work/parent" "${place[@]}" \
  --def "antenna_parent=$cases/antenna_parent.def" --lef "$cases/antenna_case.lef" --pending "$cases/pending_parent"
expect missing_gds fail "FAIL: no GDS at $work/absent.gds" \
  env THREADS=1 bash "$check" "$work/absent.gds" antenna_case "$work/absent"
expect wrong_top fail "FAIL: the deck ended" \
  env THREADS=1 bash "$check" "$work/clean.gds" no_such_cell "$work/wrong_top"

# Judge reports that are missing or cannot be read
expect missing_report fail "FAIL: cannot read $work/absent.lyrdb" \
  "$python" "$root/scripts/antenna_report.py" --report "$work/absent.lyrdb" --top antenna_case
expect garbled_report fail "FAIL: value '[#m1_ratio] float: many'" \
  "$python" "$root/scripts/antenna_report.py" --report "$cases/garbled.lyrdb" --top antenna_case
expect cut_report fail "FAIL: cannot read $cases/cut.lyrdb" \
  "$python" "$root/scripts/antenna_report.py" --report "$cases/cut.lyrdb" --top antenna_case

echo "antenna cases: $missed missed"
[ "$missed" -eq 0 ]
