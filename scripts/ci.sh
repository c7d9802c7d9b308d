#!/bin/bash
# every check that CI runs, in order, each with its log under build/ci
set -u
cd "$(dirname "$0")/.."
export NUM_CORES="${NUM_CORES:-4}"

log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/      /'
  fi
  grep -E '^SIGNOFF ' "$log_dir/$name.log" | tail -n 1 | sed 's/^/      /'
}

# function at both levels
step tile-function signoff run signoff/ssm_tile.toml --only lock,design,bench --out "$log_dir/tile-function"
step cluster-function signoff run signoff/ssm_cluster.toml --only lock,design,bench,coverage,mutants --out "$log_dir/cluster-function"

# ECO 1: the frozen RTL and bench patched, and the patched bench on the patched RTL at both levels
step eco1-sources make eco1-sources
step eco-cones-check make eco-cones-check
step eco1-bench-rejects make eco1-bench-rejects
step eco-picture-rejects make eco1-picture-rejects
step release-record-rejects make release-1.1-check-rejects
step eco1-tile-function signoff run signoff/ssm_tile_eco1.toml --only lock,design,bench --out "$log_dir/eco1-tile-function"
step eco1-cluster-function signoff run signoff/ssm_cluster_eco1.toml --only lock,design,bench --out "$log_dir/eco1-cluster-function"

# ECO 2: the four-lane grant, its bench at four lanes and at two, its bad cases, the patched bench under sign-off at
# both levels, and the build value's tile proven equal to release 1.2's RTL
step eco2-bench make eco2-bench
step eco2-bench-rejects make eco2-bench-rejects
step eco2-tile-function signoff run signoff/ssm_tile_eco2.toml --only lock,design,bench --out "$log_dir/eco2-tile-function"
step eco2-cluster-function signoff run signoff/ssm_cluster_eco2.toml --only lock,design,bench --out "$log_dir/eco2-cluster-function"
step eco2-equivalence make equiv-eco2-ssm_tile

# the bench with the lane clock probe, and the bad cases that it must fail
step bench-probe make bench-probe
step bench-rejects make bench-rejects

# the lane's update rounding with no leading zero, and a lane that drops its last sticky bit
step lane-round make lane-round
step lane-round-rejects make lane-round-rejects

# the flow at full size through routing, with its own checks
step flow make flow-ci
step flow-rejects tests/check_flow_rejects.sh

# constraints and taps on the placed layouts
step tile-early signoff run signoff/ssm_tile.toml --early build/ssm_tile/place/place.def --out "$log_dir/tile-early"
step cluster-early signoff run signoff/ssm_cluster.toml --early build/ssm_cluster/place/place.def --out "$log_dir/cluster-early"

# floorplan and scan targets, and the check's own bad case
step floorplan-tile make check-floorplan-ssm_tile
step floorplan-cluster make check-floorplan-ssm_cluster
step floorplan-rejects tests/check_floorplan_rejects.sh

# scan flush and four-state reset check on the final netlists, and their bad cases
step gate-checks make gate-checks

# the synthesized tile's inferred clock gates stuck open and closed, mutant lists that name no inferred gate, and
# egress stall windows cut short
step gate-mutants make gate-mutants
step gate-mutants-rejects make gate-mutants-rejects

# clock trees and SLVT share on the final layouts, and the bad cases of those and of flat timing
step own-checks make own-checks

# last netlist of the flow against the RTL
step equivalence make equiv
step equivalence-rejects make equiv-selftest

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
