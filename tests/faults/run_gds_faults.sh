#!/bin/bash
# Bad inputs of the merged GDS cell check
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(realpath -m "${1:-$root/build/gds_cases}")
kit=${2:?give the standard cell GDS of the kit}
python=${PYTHON:-python3}
check=$root/scripts/check_gds_cells.py
rm -rf "$work"
mkdir -p "$work"
missed=0
cases=0

# Run one case and compare its outcome (pass or fail) and one line of its output with the expected ones
expect() {
  local name=$1
  local outcome=$2
  local verdict=$3
  shift 3
  cases=$((cases + 1))
  echo "gds cases: $name"
  if "$@" > "$work/$name.log" 2>&1; then result=pass; else result=fail; fi
  if [ "$result" = "$outcome" ] && grep -q -F -- "$verdict" "$work/$name.log"; then
    echo "gds cases: $name gave $result: $(grep -m1 -F -- "$verdict" "$work/$name.log" | cut -c1-200)"
  else
    echo "gds cases: $name MISSED, it gave $result without \"$verdict\" (log $work/$name.log)"
    missed=$((missed + 1))
  fi
}

# Write the layouts
"$python" "$root/tests/cases/gds/gds_cases.py" --kit "$kit" --out "$work" || exit 1
run() {
  "$python" "$check" --level case "$@"
}

# Clean merges, one with the block's via kept under a new name
expect clean pass "gds-check: case: PASS, 5 cells, 4 compared with 2 GDS files" \
  run "$work/clean.gds" "$kit" "$work/block.gds"
expect renamed pass "1 source cells kept under a new name: VIA_case as VIA_case_case_block" \
  run "$work/renamed.gds" "$kit" "$work/block_wide_via.gds"

# Faults of the merged cells
expect doubled_shape fail "FAIL sg13g2_inv_1: 1 shapes appear twice or more on 8/0" \
  run "$work/doubled_shape.gds" "$kit" "$work/block.gds"
expect moved_shape fail "FAIL sg13g2_inv_1 differs from its source in $kit: 1 extra and 1 missing shapes on 8/0" \
  run "$work/moved_shape.gds" "$kit" "$work/block.gds"
expect lost_layer fail "FAIL sg13g2_nand2_1 differs from its source in $kit: 0 extra and" \
  run "$work/lost_layer.gds" "$kit" "$work/block.gds"
expect doubled_instance fail "FAIL case_block: 1 instances appear twice or more, for example sg13g2_inv_1 r0 *1 0,0" \
  run "$work/doubled_instance.gds" "$kit" "$work/block.gds"
expect doubled_via fail "FAIL VIA_case: 1 shapes appear twice or more on 19/0" \
  run "$work/doubled_via.gds" "$kit" "$work/block.gds"
expect wrong_rename fail "FAIL VIA_case_case_block differs from its source in $work/block_wide_via.gds" \
  run "$work/wrong_rename.gds" "$kit" "$work/block_wide_via.gds"
expect stray_cell fail "FAIL $work/stray_cell.gds has 2 top cells, not one: " \
  run "$work/stray_cell.gds" "$kit" "$work/block.gds"
expect stale_block fail "FAIL sg13g2_inv_1 differs from its source in $work/block_stale.gds" \
  run "$work/clean.gds" "$kit" "$work/block_stale.gds"

# Files that are missing or cannot be read
expect missing_source fail "FAIL cannot read $work/absent.gds: no such file" \
  run "$work/clean.gds" "$kit" "$work/absent.gds"
expect garbled_source fail "FAIL cannot read $work/garbled.gds: " \
  run "$work/clean.gds" "$kit" "$work/garbled.gds"
expect missing_merged fail "FAIL cannot read $work/absent_merged.gds: no such file" \
  run "$work/absent_merged.gds" "$kit" "$work/block.gds"
expect missing_def fail "FAIL cannot read $work/absent.def: no such file" \
  run --def "$work/absent.def" --tech "$work/absent.lyt" --map "$work/absent.map" --lef "$work/absent.lef" \
  "$work/clean.gds" "$kit" "$work/block.gds"

echo "gds cases: $missed of $cases cases gave another outcome"
[ "$missed" -eq 0 ]
