#!/bin/bash
# lane_round.sh ROOT OUT
# The lane rounding case of tb/ssm_lane_round_tb.sv on the lane RTL of ROOT in the simulator.
set -u
root=$(cd "$1" && pwd) || exit 1
out=$2
mkdir -p "$out" || exit 1
out=$(cd "$out" && pwd)

python3 - "$root" "$out/files.f" <<'PYTHON' || exit 1
import json, os, sys
root, files = sys.argv[1:]
design = json.load(open(os.path.join(root, "designs/ssm_tile.json")))
lane = [name for name in design["files"] if name.startswith("rtl/lane/")]
order = ["rtl/common/ssm_pkg.sv"] + lane + ["tb/ssm_model_pkg.sv", "tb/ssm_lane_round_tb.sv"]
with open(files, "w") as stream:
    stream.writelines(os.path.join(root, name) + "\n" for name in order)
PYTHON

(cd "$root" && poppy sim --threads 1 --build-threads 1 --cache "$out/cache" --top ssm_lane_round_tb -f "$out/files.f") > "$out/run.log" 2>&1
result=$?
grep -E '^(token|bf16|ERROR|LANE)' "$out/run.log"
if [ $result -ne 0 ] || ! grep -q '^LANE ROUND PASS$' "$out/run.log"; then
  echo "FAIL  lane rounding case (exit $result), see $out/run.log"
  exit 1
fi
echo "pass  lane rounding case"
