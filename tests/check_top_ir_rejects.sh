#!/bin/bash
# The check of IR drop at the top must fail on a grid fed from one bump a rail, on a configuration without sources,
# on a missing activity file and on an activity that annotates few of the top's registers.
set -u
cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build}
threads=${NUM_CORES:-4}
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
out=$build/checks/top_ir_rejects
failed=0

reject() {
  local reason=$1
  shift
  local output
  output=$(env "$@" openroad -no_init -no_splash -threads "$threads" -exit scripts/top_ir.tcl 2>&1)
  local status=$?
  echo "$output" | grep -E "^top_ir (FAIL|PASS)" | head -n 5
  if [ $status -eq 0 ]; then
    echo "top_ir passed a bad input"
    failed=1
  elif ! echo "$output" | grep -qE "$reason"; then
    echo "top_ir failed, but not on its bad input"
    failed=1
  else
    echo "top_ir rejects its bad input"
  fi
}

common=(DEF="$build/ssm_cluster/final.def" SPEF="$build/ssm_cluster/final.spef" SDC=constraints/ssm_cluster.func.sdc
  TILE_LEF="$build/ssm_tile/views/ssm_tile.lef" TILE_POWER_MW=36.9 TILE_IR_PCT=0.3 SOURCES=signoff/ssm_cluster.toml
  ACTIVITY="${ACTIVITY:-$build/checks/activity/activity.saif}" ACTIVITY_SCOPE=ssm_cluster_tb/dut OUT="$out")

reject "^top_ir FAIL .* has no line sources.VDD" "${common[@]}" SOURCES=tests/cases/flow_check_unclocked.sdc
reject "^top_ir FAIL VDD top cells [0-9.]+% over 1.8%" "${common[@]}" SOURCES=tests/cases/top_ir_one_bump.toml
reject "^top_ir FAIL ACTIVITY names no file" "${common[@]}" ACTIVITY=tests/cases/top_ir_no_activity.saif
reject "^top_ir FAIL the activity annotates 8 of [0-9]+ registers" "${common[@]}" \
  ACTIVITY=tests/cases/top_ir_activity_few_registers.saif

exit $failed
