#!/bin/bash
set -u
cd "$(dirname "$0")/.."
python=${PYTHON_EXE:-python3}
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

# a cell that neither the kit nor a hardened block defines
output=$($python scripts/unit_breakdown.py --levels ssm_tile --tile-netlist tests/cases/unit_breakdown_unmapped.v 2>&1)
status=$?
if [ $status -eq 0 ] || ! echo "$output" | grep -q "^unit_breakdown FAIL ssm_tile: cell _000004_ is of type SPARE_GATE_ASAP7_75t_R"; then
  echo "$output" | tail -n 5
  echo "unit breakdown passed a cell of no known type"
  exit 1
fi

# an instance that the reader skips, so that the units cannot add up to the netlist
output=$($python scripts/unit_breakdown.py --levels ssm_tile --tile-netlist tests/cases/unit_breakdown_unbalanced.v 2>&1)
status=$?
if [ $status -eq 0 ] || ! echo "$output" | grep -q "^unit_breakdown FAIL ssm_tile: 2 instance statements in tests/cases/unit_breakdown_unbalanced.v, 1 read"; then
  echo "$output" | tail -n 5
  echo "unit breakdown passed a netlist whose units do not add up"
  exit 1
fi
echo "unit breakdown rejects a cell of no known type and a netlist whose units do not add up"
