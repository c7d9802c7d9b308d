#!/bin/bash
# The lane rounding case on a copy of the RTL whose rounding drops sticky bit 12 when the sum
# has no leading zero, which the case has to fail.
set -u
cd "$(dirname "$0")/.."
work=${LANE_ROUND_REJECTS_DIR:-build/lane_round_rejects}
rm -rf "$work"
mkdir -p "$work/copy" || exit 1
cp -r designs rtl tb "$work/copy/" || exit 1
if ! (cd "$work/copy" && patch -s -p1 < "$OLDPWD/tests/cases/lane_round_sticky_bit12.patch"); then
  echo "FAIL  the patch lane_round_sticky_bit12 does not apply"
  exit 1
fi
if tools/lane_round.sh "$work/copy" "$work/run" > "$work/output.txt" 2>&1; then
  cat "$work/output.txt"
  echo "FAIL  the lane rounding case passed the lane without sticky bit 12"
  exit 1
fi
grep -E '^ERROR' "$work/output.txt" | head -n 3
echo "pass  lane_round_sticky_bit12 rejected"
