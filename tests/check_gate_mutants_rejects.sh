#!/bin/bash
set -u
cd "$(dirname "$0")/.."
netlist=${GATE_MUTANT_NETLIST:-build/ssm_tile/synth/netlist.v}
work=${GATE_MUTANT_REJECTS_DIR:-build/gate_mutants_rejects}
failed=0

expect_rejection() {
  local name=$1
  local message=$2
  local output
  output=$(python3 scripts/gate_mutants.py --netlist "$netlist" --list "tests/cases/$name.txt" --work "$work/$name" 2>&1)
  local status=$?
  if [ $status -ne 2 ] || ! echo "$output" | grep -q "$message"; then
    echo "$output" | tail -n 3
    echo "FAIL  $name: the mutant runner exited with $status and did not refuse the list"
    failed=1
  else
    echo "pass  $name refused: $(echo "$output" | grep -m 1 "$message")"
  fi
}

expect_rejection gate_mutants_not_a_gate "is a DFF.*, not a clock gate that synthesis inferred"
expect_rejection gate_mutants_lane_gate "is a ICG.*, not a clock gate that synthesis inferred"
exit $failed
