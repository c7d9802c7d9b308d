#!/bin/bash
# The lane test passes on the RTL as it is, and fails on each patched copy in the table.
set -u
cd "$(dirname "$0")/.."
work=${LANE_REJECTS_DIR:-build/lane_rejects}

cases=(
  lane_ties_away
  lane_sticky_one_short
  lane_zero_x_ignored
)

rm -rf "$work"
mkdir -p "$work"
failed=0

if ! tools/lane_test.sh . "$work/rtl" +groups=60; then
  echo "FAIL  the lane test fails on the unchanged RTL"
  failed=1
fi

for name in "${cases[@]}"; do
  tree="$work/$name/tree"
  mkdir -p "$tree"
  cp -r rtl tb tests "$tree/"
  if ! patch -s -p1 -d "$tree" < "tests/cases/$name.patch"; then
    echo "FAIL  $name: the patch does not apply"
    failed=1
    continue
  fi
  if tools/lane_test.sh "$tree" "$work/$name" +groups=60 > "$work/$name.log" 2>&1; then
    echo "FAIL  $name: the lane test passes"
    failed=1
  elif ! grep -q '^LANE FAIL' "$work/$name/run.log"; then
    echo "FAIL  $name: the lane test did not reach its verdict, see $work/$name/run.log"
    failed=1
  else
    echo "pass  $name: the lane test fails"
    grep -m 2 '^ERROR' "$work/$name/run.log" | sed 's/^/      /'
  fi
done

if [ $failed -ne 0 ]; then
  echo "lane rejects: a case was not caught"
  exit 1
fi
echo "lane rejects every case"
