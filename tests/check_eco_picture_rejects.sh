#!/bin/bash
set -u
cd "$(dirname "$0")/.."
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
lefs="$platform/lef/asap7_tech_1x_201209.lef"
for tag in R L SL; do
  lefs="$lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef"
done
out=$(mktemp --suffix .png)
trap 'rm -f "$out"' EXIT
failed=0

# each bad case must fail, and for the reason that it carries
reject() {
  local reason=$1
  local what=$2
  local eco_def=$3
  local output
  output=$(QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd release_def=tests/cases/eco_picture_release.def \
    -rd eco_def="$eco_def" -rd lefs="$lefs" -rd out="$out" -r scripts/eco_picture.py 2>&1)
  local status=$?
  if [ $status -eq 0 ] || ! echo "$output" | grep -qE "$reason"; then
    echo "$output" | tail -n 5
    echo "eco_picture passed $what"
    failed=1
  fi
}

# an ECO'd tile that resizes, removes and adds cells, but holds none of the cone copy
reject "^eco_picture FAIL tests/cases/eco_picture_no_copy.def holds no cell named eco1_\*" \
  "an ECO'd tile without the copied cones" tests/cases/eco_picture_no_copy.def

# an ECO'd tile that is not there
reject "^eco_picture FAIL no file tests/cases/eco_picture_missing.def" \
  "a missing layout" tests/cases/eco_picture_missing.def

[ $failed -eq 0 ] && echo "eco_picture rejects an ECO'd tile without the copied cones and a missing one"
exit $failed
