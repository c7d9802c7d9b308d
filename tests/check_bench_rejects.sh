#!/bin/bash
# Each patch in the table breaks a copy of the RTL, and the named run of the cluster bench
# with the lane clock and operand room probes must fail on it through the bench's own checks.
# The RTL's assertions are left out and every register starts at 0, as in sign-off's mutant
# check. From X the room case would hang every run, probe or not.
set -u
cd "$(dirname "$0")/.."
work=${BENCH_REJECTS_DIR:-build/bench_rejects}

cases=(
  "ingress_queue_undercount queue_room"
  "ingress_queue_promise_dropped queue_room"
  "lane_clock_gates_never_close workload"
  "lane_clock_setting_ignored registers"
  "lane_clock_reset_and_setting_ignored core_reset"
  "lane_clock_reset_ignored core_reset"
  "lane_clock_busy_ignored registers"
  "ingress_room_reset_ignored core_reset"
)

rm -rf "$work"
mkdir -p "$work"
failed=0

# the same runs pass on the RTL as it is
for test in $(printf '%s\n' "${cases[@]}" | awk '{print $2}' | sort -u); do
  if ! tools/bench_probe.sh . "$work/rtl" --no-assert --zero-start "+test=$test"; then
    echo "FAIL  test=$test fails on the unchanged RTL"
    failed=1
  fi
done

for entry in "${cases[@]}"; do
  read -r name test <<< "$entry"
  tree="$work/$name/tree"
  mkdir -p "$tree"
  cp -r rtl tb designs "$tree/"
  if ! patch -s -p1 -d "$tree" < "tests/cases/$name.patch"; then
    echo "FAIL  $name: the patch does not apply"
    failed=1
    continue
  fi
  if tools/bench_probe.sh "$tree" "$work/$name" --no-assert --zero-start "+test=$test" > "$work/$name.log" 2>&1; then
    echo "FAIL  $name: test=$test passes"
    failed=1
  elif ! grep -q '^BENCH FAIL$' "$work/$name/run.test=$test.log"; then
    echo "FAIL  $name: test=$test did not reach the bench's verdict, see $work/$name/run.test=$test.log"
    failed=1
  else
    echo "pass  $name: test=$test fails"
    grep -m 2 '^ERROR' "$work/$name/run.test=$test.log" | sed 's/^/      /'
  fi
done

if [ $failed -ne 0 ]; then
  echo "bench rejects: a case was not caught"
  exit 1
fi
echo "bench rejects every case"
