#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# a cell that no class names
output=$(DEF=tests/cases/cell_classes_unclassified.def PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7} \
  openroad -no_init -no_splash -threads 1 -exit scripts/cell_classes.tcl 2>&1)
status=$?
if [ $status -eq 0 ] || ! echo "$output" | grep -q "^cell_classes FAIL 1 cells in no class: {spare_buffer1 "; then
  echo "$output" | tail -n 5
  echo "cell classes passed a cell that no class names"
  exit 1
fi

# classes that do not add to sign-off's count
output=$(DEF=tests/cases/cell_classes_unclassified.def PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7} \
  PLACED_CELLS=4 openroad -no_init -no_splash -threads 1 -exit scripts/cell_classes.tcl 2>&1)
status=$?
if [ $status -eq 0 ] || ! echo "$output" | grep -q "^cell_classes FAIL classes add to 3 cells as placed, sign-off counted 4"; then
  echo "$output" | tail -n 5
  echo "cell classes passed a count that differs from sign-off's"
  exit 1
fi
echo "cell classes rejects an unclassified cell and a count that differs from sign-off's"
