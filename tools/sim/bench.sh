#!/bin/bash
# Testbench run in the team's simulator
# Usage: tools/sim/bench.sh WORK TOP [--define NAME] [--random-start SEED MODULE] FILE ... [+plusarg ...]
set -euo pipefail

work=$1
top=$2
shift 2

simulator=${SIM:-poppy}
threads=${THREADS:-4}
options=()

# Translate the bench's options into the simulator's
while [ $# -gt 0 ]; do
  case $1 in
    --define)
      options+=("-D$2")
      shift 2
      ;;
    --random-start)
      options+=("--two-state=random:$2" --two-state-module "$3")
      shift 3
      ;;
    *)
      break
      ;;
  esac
done
mkdir -p "$work"

# Build into the work folder's cache and run at once, in four states; exit 1 on $error or a failed assertion
exec "$simulator" sim --cache "$work/cache" --build-threads "$threads" "${options[@]}" --top "$top" "$@"
