#!/bin/bash
set -u
cd "$(dirname "$0")/.."
build=${BUILD_DIR:-build}
python=${PYTHON_EXE:-python3}
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

# release 1.1's hand-off, or with HANDOFF_VARIANT=eco1 the ECO's, each against its own sign-off runs
variant=${HANDOFF_VARIANT:-}
variant_dir=${variant:+$variant/}
handoff=$build/${variant_dir}ssm_tile/handoff
cluster=$build/${variant_dir}ssm_cluster/handoff
tile_signoff=$build/signoff/ssm_tile${variant:+_$variant}/report.json
cluster_signoff=$build/signoff/ssm_cluster${variant:+_$variant}/report.json
failed=0

# each hand-off check must fail on its bad input, and for the reason that the input carries
reject() {
  local check=$1
  local reason=$2
  shift 2
  local output
  output=$("$@" 2>&1)
  local status=$?
  echo "$output" | grep -E "FAIL"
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

for folder in "$handoff" "$cluster"; do
  if [ ! -f "$folder/readback.txt" ]; then
    echo "no hand-off in $folder: run make handoff, or make views for the ECO's"
    exit 1
  fi
done
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

reject handoff_lef "^handoff_lef FAIL 1 pins on the wrong edge: state_in_valid on east" \
  env DESIGN=ssm_tile LEF=tests/cases/handoff_tile_bad.lef DEF="$handoff/ssm_tile.def" SUPPLY_LAYER=M6 OUT="$scratch/lef.tsv" \
  openroad -no_init -no_splash -threads 1 -exit scripts/handoff_lef.tcl

reject handoff_lef_supply "^handoff_lef FAIL VDD has shapes on M5, not on M6 alone" \
  env DESIGN=ssm_tile LEF=tests/cases/handoff_tile_bad.lef DEF="$handoff/ssm_tile.def" SUPPLY_LAYER=M6 OUT="$scratch/lef.tsv" \
  openroad -no_init -no_splash -threads 1 -exit scripts/handoff_lef.tcl

reject handoff_layout "^handoff_layout FAIL the cell spans 0 0 [0-9.]+ [0-9.]+ um, the LEF 0 0 120 118.8" \
  "$python" scripts/handoff_layout.py --design ssm_tile --gds "$handoff/ssm_tile.gds" --lef tests/cases/handoff_tile_bad.lef \
  --out "$scratch/gds.tsv"

reject handoff_sdc "^handoff_sdc FAIL line 7 uses \\\$missing_ports" \
  "$python" scripts/handoff_sdc.py --constraints tests/cases/handoff_unresolved.sdc \
  --sessions "$handoff"/readback/constraints.func.{slow,typical,fast}.tsv --out "$scratch"/unresolved.{slow,typical,fast}.sdc

# the readback summary, once with the fast view's figures taken from the slow view, once with a setup slack far off and
# once with the hand-off SDC's hold far off
for case in liberty timing hold; do
  mkdir -p "$scratch/$case/readback"
  cp "$handoff"/ssm_tile.gds "$handoff"/readback/*.tsv "$scratch/$case/"
  mv "$scratch/$case"/*.tsv "$scratch/$case/readback/"
done
cp tests/cases/handoff_liberty_fast_as_slow.tsv "$scratch/liberty/readback/liberty.fast.tsv"
cp tests/cases/handoff_timing_setup_off.tsv "$scratch/timing/readback/constraints.func.slow.tsv"
cp tests/cases/handoff_hold_off.tsv "$scratch/hold/readback/handoff.shift.fast.tsv"
for case in liberty timing hold; do
  reason="Liberty corners, clk to output .* FAIL"
  if [ $case = timing ]; then
    reason="setup func slow, views +-500.0 ps .* FAIL"
  elif [ $case = hold ]; then
    reason="^hold shift fast, hand-off SDC +-60.0 ps .* FAIL"
  fi
  reject "handoff_readback ($case)" "$reason" \
    "$python" scripts/handoff_readback.py --design ssm_tile --handoff "$scratch/$case" \
    --signoff "$tile_signoff" --signoff-gds "build/${variant_dir}ssm_tile/final.gds" --views-tolerance-ps 1 --sdc-tolerance-ps 1
done

# the cluster's hand-off SDC with its output hold counted from the reference register's late arrival, as release 1.1
# wrote it
mkdir -p "$scratch/cluster/readback"
cp "$cluster"/ssm_cluster.gds "$scratch/cluster/"
cp "$cluster"/readback/*.tsv "$scratch/cluster/readback/"
cp tests/cases/handoff_cluster_output_hold_late.tsv "$scratch/cluster/readback/handoff.shift.fast.tsv"
reject "handoff_readback (cluster output hold)" "^output hold shift fast, hand-off SDC +-3.0 ps +[0-9.]+ ps \\(views\\) +FAIL" \
  "$python" scripts/handoff_readback.py --design ssm_cluster --handoff "$scratch/cluster" \
  --signoff "$cluster_signoff" --signoff-gds "build/${variant_dir}ssm_cluster/final.gds" --views-tolerance-ps 1 --sdc-tolerance-ps 1

exit $failed
