#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# the tile's routed ECO database, timed without its clock and with an empty pending list
output=$(env DESIGN_NAME=ssm_tile RESULTS_DIR=build/ssm_tile SDC_FILE=tests/cases/flow_check_unclocked.sdc \
  RTL_DIR=rtl PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7} TILE_VIEWS=build/ssm_tile/views \
  NUM_CORES=4 STAGE=eco PENDING=tests/cases/flow_check_pending_empty env $(make -s --no-print-directory print-layout) \
  flow/steps/check.tcl 2>&1)
status=$?
echo "$output" | grep -E '^check: '

if [ $status -eq 0 ]; then
  echo "flow check passed a design without its clock"
  exit 1
fi
if ! echo "$output" | grep -q "^check: FAIL check_setup: Warning: There .* unclocked"; then
  echo "flow check did not report the unclocked registers"
  exit 1
fi
echo "flow check rejects the unclocked design"
