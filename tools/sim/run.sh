#!/bin/bash
# Simulator run of the project's own checks
# Usage: tools/sim/run.sh WORK TOP FILE_LIST [+plusarg ...]
set -euo pipefail

work=$1
top=$2
file_list=$3
shift 3

simulator=${SIM:-poppy}
threads=${THREADS:-4}
mkdir -p "$work"

# Run in four states from X; the run exits 1 on $error or a failed assertion
exec "$simulator" sim --cache "$work/cache" --build-threads "$threads" --threads "$threads" \
  -nospecify --top "$top" -f "$file_list" "$@"
