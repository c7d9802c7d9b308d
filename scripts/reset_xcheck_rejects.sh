#!/bin/bash
set -u
cd "$(dirname "$0")/.."
python=${PYTHON_EXE:-python3}
tile=${TILE_NETLIST:-build/ssm_tile/route/route.v}
cluster=${CLUSTER_NETLIST:-build/ssm_cluster/route/route.v}
failed=0

expect_rejection() {
  local name=$1
  local output_name=$2
  shift 2
  local output
  output=$("$python" scripts/reset_xcheck.py "$@" --tile-netlist "$tile" --cluster-netlist "$cluster" \
    --recipe "tests/cases/$name.txt" --work "build/gatesim/$name" 2>&1)
  local status=$?
  echo "$output" | grep -E '^(unknown|FAIL) ' | sed "s/^/$name: /"
  if [ $status -ne 1 ]; then
    echo "FAIL  $name: the check exited with $status, not with a rejection"
    failed=1
  elif ! echo "$output" | grep -q "^unknown $output_name "; then
    echo "FAIL  $name: the check did not name $output_name"
    failed=1
  else
    echo "pass  $name rejected"
  fi
}

expect_rejection xcheck_unreset_flop sts_format_error ssm_tile
expect_rejection xcheck_cluster_unreset_flop axil_bvalid ssm_cluster

exit $failed
