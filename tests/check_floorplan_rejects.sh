#!/bin/bash
set -u
cd "$(dirname "$0")/.."

output=$(DEF=tests/cases/floorplan_bad.def SETTINGS=tests/cases/floorplan_bad_settings.tcl \
  openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl 2>&1)
status=$?
echo "$output" | grep -E '^(pass|FAIL|skip) '

if [ $status -eq 0 ]; then
  echo "floorplan check passed a bad layout"
  exit 1
fi
for check in layers pins utilization band chains; do
  if ! echo "$output" | grep -q "^FAIL  $check "; then
    echo "floorplan check did not fail $check"
    exit 1
  fi
done
if echo "$output" | grep -q "^FAIL  read "; then
  echo "floorplan check could not read its input"
  exit 1
fi
echo "floorplan check rejects the bad layout"
