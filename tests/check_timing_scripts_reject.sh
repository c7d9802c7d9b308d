#!/bin/bash
set -u
cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build}
threads=${NUM_CORES:-4}
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
failed=0

# each check must fail on its bad input, and for the reason that the input carries
reject() {
  local check=$1
  local reason=$2
  shift 2
  local output
  output=$("$@" 2>&1)
  local status=$?
  echo "$output" | grep -E "^$check FAIL "
  if [ $status -eq 0 ]; then
    echo "$check passed a bad input"
    failed=1
  elif ! echo "$output" | grep -qE "$reason"; then
    echo "$check failed, but not on its bad input"
    failed=1
  else
    echo "$check rejects its bad input"
  fi
}

reject slvt_share "^slvt_share FAIL .* 75.00% SLVT" \
  env DESIGN=tests/cases/slvt_share_over.v \
  openroad -no_init -no_splash -threads "$threads" -exit scripts/slvt_share.tcl

reject clock_trees "^clock_slew_misses [1-9]" \
  env DEF="$build/ssm_cluster/final.def" SPEF="$build/ssm_cluster/final.spef" TILE_VIEWS="$build/ssm_tile/views" \
  SDC=tests/cases/clock_trees_tight_slew.sdc MODE=func CORNER=slow \
  openroad -no_init -no_splash -threads "$threads" -exit scripts/clock_trees.tcl

reject flat_timing "^flat_timing FAIL [0-9]+ loaded drivers without full parasitics" \
  env TILE_NETLIST="$build/ssm_tile/final.v" TILE_SPEF=tests/cases/flat_timing_foreign.spef MODE=func CORNER=slow \
  sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl

# a reference register inside a tile, as at_mean_arrival would choose in the flat netlist
references=$(mktemp -d)
cp tests/cases/flat_timing_tile_reference.tsv "$references/constraints.shift.slow.tsv"
reject flat_timing "^flat_timing FAIL the reference register u_tile0/.* of scan_clk is no register of the top" \
  env TILE_NETLIST="$build/ssm_tile/final.v" TILE_SPEF="$build/ssm_tile/final.spef" \
  CLUSTER_NETLIST="$build/ssm_cluster/final.v" CLUSTER_SPEF="$build/ssm_cluster/final.spef" \
  REFERENCES="$references" MODE=shift CORNER=slow \
  sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl

# the top's mean arrival as the flat netlist gives it with the tiles' registers counted
cp tests/cases/flat_timing_mean_with_tiles.tsv "$references/constraints.shift.slow.tsv"
reject flat_timing "^flat_timing FAIL scan_clk mean arrival of the top's registers .* differs from the cluster's 549.4 ps" \
  env TILE_NETLIST="$build/ssm_tile/final.v" TILE_SPEF="$build/ssm_tile/final.spef" \
  CLUSTER_NETLIST="$build/ssm_cluster/final.v" CLUSTER_SPEF="$build/ssm_cluster/final.spef" \
  REFERENCES="$references" MODE=shift CORNER=slow \
  sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl
rm -rf "$references"

exit $failed
