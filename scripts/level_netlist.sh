#!/bin/bash
# Last netlist of a level
# Usage: scripts/level_netlist.sh LEVEL OUT_DIR (prints the netlist's path)
set -euo pipefail

level=$1
out_dir=$2
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(cd "${BUILD:-$root/build}" && pwd -P)
level_dir=$build/$level

# Pick the newest netlist or DEF of the flow's stages
newest=""
for candidate in final.v final.def eco.def route.def groute.def cts.def place.def; do
  if [ -f "$level_dir/$candidate" ] && { [ -z "$newest" ] || [ "$level_dir/$candidate" -nt "$newest" ]; }; then
    newest=$level_dir/$candidate
  fi
done
if [ -z "$newest" ]; then
  echo "netlist: $level has no final.v and no stage DEF in $level_dir" >&2
  exit 1
fi
if [ "${newest##*.}" = v ]; then
  echo "netlist: $level from $newest" >&2
  echo "$newest"
  exit 0
fi
layout=$newest

# Write the netlist from the DEF, unless an up-to-date copy exists
mkdir -p "$out_dir"
stage=$(basename "$layout" .def)
netlist=$(cd "$out_dir" && pwd -P)/$level.$stage.v
if [ -f "$netlist" ] && [ "$netlist" -nt "$layout" ]; then
  echo "netlist: $level from $layout, written before to $netlist" >&2
  echo "$netlist"
  exit 0
fi
extra_lefs=""
if [ "$level" = fpv_top ]; then
  extra_lefs=$build/fpv_chain/views/fpv_chain.lef
fi
echo "netlist: writing $level from $layout" >&2
if ! EXTRA_LEFS=$extra_lefs NETLIST_DEF=$layout NETLIST_OUT=$netlist.tmp \
    "${OPENROAD:-openroad}" -threads "${THREADS:-4}" -exit "$root/scripts/def_netlist.tcl" > "$out_dir/$level.$stage.log" 2>&1; then
  tail -20 "$out_dir/$level.$stage.log" >&2
  echo "netlist: writing $level failed, see $out_dir/$level.$stage.log" >&2
  exit 1
fi
mv "$netlist.tmp" "$netlist"
echo "$netlist"
