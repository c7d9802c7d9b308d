#!/bin/bash
set -u
cd "$(dirname "$0")/.."
python=${PYTHON_EXE:-python3}
tile=${TILE_NETLIST:-build/ssm_tile/route/route.v}
cluster=${CLUSTER_NETLIST:-build/ssm_cluster/route/route.v}
failed=0

expect_rejection() {
  local name=$1
  local traced=$2
  local flushed=$3
  shift 3
  local output
  output=$("$python" scripts/scan_flush.py "$@" --tile-netlist "$tile" --cluster-netlist "$cluster" \
    --recipe "tests/cases/$name.txt" --work "build/gatesim/$name" 2>&1)
  local status=$?
  echo "$output" | grep -E '^FAIL ' | head -n 8 | sed "s/^/$name: /"
  if [ $status -ne 1 ]; then
    echo "FAIL  $name: the check exited with $status, not with a rejection"
    failed=1
  elif ! echo "$output" | grep -qE "^FAIL  $traced"; then
    echo "FAIL  $name: the netlist trace did not report '$traced'"
    failed=1
  elif ! echo "$output" | grep -qE "^FAIL  $flushed"; then
    echo "FAIL  $name: the flush did not report '$flushed'"
    failed=1
  else
    echo "pass  $name rejected"
  fi
}

expect_rejection scan_broken_link "chain [0-9]+: link after .* reaches 0 " "chain [0-9]+: the flush pattern never arrives" ssm_tile
expect_rejection scan_swapped_flops "chain [0-9]+: ends at scan_out" "chain [0-9]+: the flush pattern never arrives" ssm_tile
# the links are intact, so only the flush finds the gate whose registers hold through shift
expect_rejection scan_gate_test_enable_low "chain [0-9]+: the flush pattern never arrives" "chain [0-9]+: the flush pattern never arrives" ssm_tile
# the chain that the clk flop sits on follows the placement, so only the axi_clk chain is named
expect_rejection scan_cluster_crossing "chain [0-9]+: passes from .* without a lockup latch" "chain 135: the flush pattern never arrives" ssm_cluster

exit $failed
