#!/bin/bash
set -u

if [ $# -ne 3 ]; then
  echo "usage: $0 constraints|handoff DESIGN HANDOFF_FOLDER"
  exit 1
fi
kind=$1
design=$2
handoff=$3
threads=${NUM_CORES:-4}
readback=$handoff/readback
mkdir -p "$readback" || exit 1

# One corner a session, as sign-off times, with up to NUM_CORES sessions at once and one thread each. OpenROAD reads
# the block's abstract, so that the mean arrival leaves the tiles out, as it does at sign-off.
session() {
  local mode=$1 corner=$2 sdc
  if [ "$kind" = constraints ]; then
    sdc=${SDC_DIR:-constraints}/$design.$mode.sdc
  else
    sdc=$handoff/$design.$mode.$corner.sdc
  fi
  env DESIGN="$design" MODE="$mode" CORNER="$corner" SDC="$sdc" NETLIST="$handoff/$design.v" SPEF="$handoff/$design.spef" \
    ${BLOCK_LIBRARY_STEM:+BLOCK_LIB=$BLOCK_LIBRARY_STEM.$corner.lib} OUT="$readback/$kind.$mode.$corner.tsv" \
    openroad -no_init -no_splash -threads 1 -exit scripts/handoff_timing.tcl > "$readback/$kind.$mode.$corner.log" 2>&1
}

running=0
for mode in func shift; do
  for corner in slow typical fast; do
    rm -f "$readback/$kind.$mode.$corner.tsv"
    session $mode $corner &
    running=$((running + 1))
    if [ $running -ge "$threads" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

failed=0
for mode in func shift; do
  for corner in slow typical fast; do
    log=$readback/$kind.$mode.$corner.log
    if ! grep -q '^handoff_timing pass$' "$log"; then
      grep '^handoff_timing FAIL' "$log"
      echo "handoff_timing FAIL in $mode mode at the $corner corner, see $log"
      failed=1
    fi
  done
done
exit $failed
