#!/bin/bash
set -u

if [ $# -ne 3 ]; then
  echo "usage: $0 openroad|sta SCRIPT LOG_FOLDER"
  exit 1
fi
tool=$1
script=$2
logs=$3
check=$(basename "$script" .tcl)
threads=${NUM_CORES:-4}

mkdir -p "$logs" || exit 1
failed=0

# one corner a session, and a session passes only on its own pass line
for mode in func shift; do
  for corner in slow fast; do
    log=$logs/$mode.$corner.log
    start=$(date +%s)
    MODE=$mode CORNER=$corner "$tool" -no_init -no_splash -threads "$threads" -exit "$script" > "$log" 2>&1
    status=$?
    grep -E '^[a-z][a-z0-9_]* ' "$log"
    echo "seconds $(( $(date +%s) - start ))"
    if [ $status -ne 0 ] || ! grep -q "^$check pass$" "$log"; then
      echo "$check FAIL in $mode mode at the $corner corner, see $log"
      failed=1
    fi
  done
done
exit $failed
