#!/bin/bash
# placed_power.sh DEF NETLIST SDC OUT [VCD]
# Power of the placed tile of DEF and NETLIST on the activity of the bench's sustained run at
# K = 4, over the first 1,000 ns of the window that the bench reports for K = 4. With VCD the
# given dump is used as it is. It fails where the run or the report fails, where no pin gets
# an activity, or where the dump's clock period is not the constraints' (a wrong window).
set -u
cd "$(dirname "$0")/.."
def=$1
netlist=$2
sdc=$3
out=$4
vcd=${5:-}
from_ns=2170.9
to_ns=3170.9
mkdir -p "$out" || exit 1

if [ -z "$vcd" ]; then
  tools/tile_activity.sh . "$netlist" "$out/activity" $from_ns $to_ns || exit 1
  python3 scripts/vcd_window.py "$out/activity/tile0.vcd" "$out/window.vcd" || exit 1
  rm -f "$out/activity/tile0.vcd"
  vcd=$out/window.vcd
fi

# the flow's SDC names the slow library in its driving cells, which this session doesn't read
sed -E 's/-library [^ ]+ //' "$sdc" > "$out/placed.sdc"
DEF=$def SDC=$out/placed.sdc VCD=$vcd SCOPE=ssm_cluster_tb/dut/u_tile0 PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7} \
  openroad -no_init -no_splash -threads ${NUM_CORES:-3} -exit scripts/placed_power.tcl > "$out/power.log" 2>&1
result=$?
rm -f "$out/window.vcd"
total=$(awk '$1 == "Total" && $5 != "" {print $5}' "$out/power.log" | head -n 1)
if [ $result -ne 0 ] || [ -z "$total" ]; then
  echo "placed_power FAIL: no power report (exit $result), see $out/power.log"
  exit 1
fi
if grep -q 'STA-1452' "$out/power.log"; then
  echo "placed_power FAIL: $(grep -m 1 'STA-1452' "$out/power.log" | sed 's/.*STA-1452. //')"
  exit 1
fi
if ! grep -qE '^Annotated [1-9][0-9]* pin activities' "$out/power.log"; then
  echo "placed_power FAIL: no pin took an activity from $vcd"
  exit 1
fi
grep -E '^(Annotated|Sequential|Combinational|Clock|Total) ' "$out/power.log" | tee "$out/power.txt"
echo "placed_power pass: $(awk "BEGIN {printf \"%.2f\", $total * 1000}") mW"
