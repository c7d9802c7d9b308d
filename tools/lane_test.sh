#!/bin/bash
# lane_test.sh ROOT OUT [PLUSARGS ...]
# The lane test of ROOT in the simulator: one lane against the reference model, with the
# operand case files of tests/cases. The log goes to OUT/run.log.
set -u
root=$(cd "$1" && pwd) || exit 1
out=$2
shift 2
mkdir -p "$out" || exit 1
out=$(cd "$out" && pwd)

{
  echo "$root/rtl/common/ssm_pkg.sv"
  echo "$root/tb/ssm_model_pkg.sv"
  ls "$root"/rtl/lane/*.sv
  echo "$root/tb/ssm_lane_tb.sv"
} > "$out/files.f"

log="$out/run.log"
(cd "$root" && poppy sim -nospecify --threads 1 --build-threads 2 --cache "$out/cache" \
  --top ssm_lane_tb -f "$out/files.f" "$@") > "$log" 2>&1
result=$?
grep -E '^(seed|rounding|output sum|ERROR|LANE)' "$log" | head -n 30
if [ $result -eq 0 ] && grep -q '^LANE PASS$' "$log"; then
  exit 0
fi
echo "lane test failed (exit $result), see $log"
exit 1
