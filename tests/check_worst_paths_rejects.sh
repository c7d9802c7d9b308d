#!/bin/bash
set -u
cd "$(dirname "$0")/.."
python=${PYTHON_EXE:-python3}
out=$(mktemp)
trap 'rm -f "$out"' EXIT
failed=0

# each bad case must fail, and for the reason that it carries
reject() {
  local reason=$1
  local what=$2
  shift 2
  local output
  output=$($python scripts/worst_paths.py tests/cases/worst_paths_truncated --level ssm_tile --run bad-case --out "$out" "$@" 2>&1)
  local status=$?
  if [ $status -eq 0 ] || ! echo "$output" | grep -qE "$reason"; then
    echo "$output" | tail -n 5
    echo "worst_paths passed $what"
    failed=1
  fi
}

# a setup report cut off inside its second path
reject "^worst_paths FAIL ssm_tile: tests/cases/worst_paths_truncated/func/SS/setup.rpt: the path to .* ends without its slack line" \
  "a truncated report" --modes func --corners SS

# a corner whose reports are missing
reject "^worst_paths FAIL ssm_tile: tests/cases/worst_paths_truncated/func/FF/setup.rpt is missing" \
  "a missing report" --modes func --corners FF,SS

[ $failed -eq 0 ] && echo "worst_paths rejects a truncated report and a missing one"
exit $failed
