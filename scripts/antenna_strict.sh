#!/bin/bash
# Strict antenna check of a routed GDS
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 GDS TOP_CELL OUT_DIR [report options...]" >&2
  exit 2
fi
gds=$1
top=$2
out=$3
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)
klayout=${KLAYOUT:-klayout}
python=${PYTHON:-python3}
deck_dir=${PDK_ROOT:-}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
say() { echo "antenna: $top: $*"; }

# Check the inputs before the long run
mkdir -p "$out" || exit 1
out=$(cd "$out" && pwd)
rm -f "$out"/strict.drc "$out"/antenna.lyrdb "$out"/klayout.log "$out"/result.txt
if [ ! -s "$gds" ]; then
  say "FAIL: no GDS at $gds"
  exit 1
fi
if ! command -v "$klayout" > /dev/null; then
  say "FAIL: no $klayout"
  exit 1
fi
if [ ! -f "$deck_dir/antenna.drc" ]; then
  say "FAIL: no antenna deck in $deck_dir"
  exit 1
fi

# Derive the strict deck from the kit's. A net's ratio at each metal is zeroed only by active
# area that joins it at or below that metal, so a driver that a higher metal joins protects
# nothing. The kit's deck credits it from the start and passes such nets. The cumulative rules
# report from half their limit, so that the report shows the margin, and the limit is applied
# when the report is read.
report_fraction=0.5
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
  -e 's/{ var =>/{ "d" => diode, var =>/' \
  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
  -e "s/value('#{ratio}') >= #{ant_\([bd]\)_ratio}/& * $report_fraction/" \
  "$deck_dir/antenna.drc" > "$out/strict.drc"

# Stop if the kit's deck has changed and a substitution found nothing
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
    "script_dir = '$deck_dir'" "#{ant_b_ratio} * $report_fraction" "#{ant_d_ratio} * $report_fraction"; do
  if ! grep -qF "$pattern" "$out/strict.drc"; then
    say "FAIL: the kit's antenna deck no longer takes the strict edit ($pattern not found)"
    exit 1
  fi
done
say "strict deck $out/strict.drc from $deck_dir/antenna.drc"

# Run the deck in batch
say "checking $gds, cell $top, ${THREADS:-4} threads, log $out/klayout.log"
start=$SECONDS
"$klayout" -b -r "$out/strict.drc" -rd input="$(realpath "$gds")" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="${THREADS:-4}" > "$out/klayout.log" 2>&1
status=$?
seconds=$((SECONDS - start))
echo "seconds $seconds" > "$out/time.txt"
if [ $status -ne 0 ]; then
  tail -n 15 "$out/klayout.log"
  say "FAIL: the deck ended with exit $status after $seconds s"
  exit 1
fi
say "deck finished in $seconds s"

# Judge the ratios
"$python" "$root/scripts/antenna_report.py" --report "$out/antenna.lyrdb" --top "$top" "$@" \
  | tee "$out/result.txt"
exit "${PIPESTATUS[0]}"
