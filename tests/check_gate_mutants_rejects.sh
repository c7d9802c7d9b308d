#!/bin/bash
set -u
cd "$(dirname "$0")/.."
netlist=${GATE_MUTANT_NETLIST:-build/ssm_tile/synth/netlist.v}
work=${GATE_MUTANT_REJECTS_DIR:-build/gate_mutants_rejects}
failed=0

expect_rejection() {
  local name=$1
  local message=$2
  shift 2
  local output
  output=$(python3 scripts/gate_mutants.py --netlist "$netlist" "$@" --work "$work/$name" 2>&1)
  local status=$?
  if [ $status -ne 2 ] || ! echo "$output" | grep -q "$message"; then
    echo "$output" | tail -n 3
    echo "FAIL  $name: the mutant runner exited with $status and did not refuse the list"
    failed=1
  else
    echo "pass  $name refused: $(echo "$output" | grep -m 1 "$message")"
  fi
}

expect_rejection gate_mutants_not_a_gate "is a DFF.*, not a clock gate that synthesis inferred" \
  --list tests/cases/gate_mutants_not_a_gate.txt
expect_rejection gate_mutants_lane_gate "is a ICG.*, not a clock gate that synthesis inferred" \
  --list tests/cases/gate_mutants_lane_gate.txt
expect_rejection gate_mutants_equivalent_wrong_register "does not clock u_egress.queue_data\[384\] in this netlist" \
  --list tests/cases/gate_mutants_one_gate.txt --equivalent tests/cases/gate_mutants_equivalent_wrong_register.txt

# the register run ends before the egress stall windows have run through their spacings
expect_rejection gate_mutants_short_stall "the unchanged netlist fails +test=registers +egress_stall.*egress stall" \
  --list tests/cases/gate_mutants_short_stall.txt --runs "+test=registers" --more-files tb/gate/ssm_egress_stall.sv \
  --more-runs "+test=registers +egress_stall"
exit $failed
