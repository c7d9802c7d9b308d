#!/bin/bash
# tile_activity.sh ROOT NETLIST OUT FROM_NS TO_NS
# The bench's sustained run in the simulator with NETLIST as every tile and the kit's cell
# models, dumping tile 0 from FROM_NS to TO_NS into OUT/tile0.vcd. The log goes to OUT/run.log.
set -u
root=$(cd "$1" && pwd) || exit 1
netlist=$2
out=$3
from_ns=$4
to_ns=$5
mkdir -p "$out" || exit 1
out=$(cd "$out" && pwd)

python3 - "$root" "$netlist" "$out" <<'PYTHON' || exit 1
import json, os, sys
root, netlist, out = sys.argv[1:]
sys.path.insert(0, os.path.join(root, "scripts"))
from scan_flush_gates import cell_models, simulation_netlist
models, _ = cell_models(out, os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
tile = os.path.join(out, "ssm_tile.v")
simulation_netlist(netlist, tile)
design = json.load(open(os.path.join(root, "designs/ssm_cluster.json")))
rtl = [name for name in design["files"] if not name.startswith(("rtl/lane/", "rtl/tile/"))]
packages = [name for name in rtl if name.endswith("_pkg.sv")]
bench = design["bench"]["files"]
order = [os.path.join(root, name) for name in packages + bench[:-1]] + [models, tile]
order += [os.path.join(root, name) for name in rtl if name not in packages]
order += [os.path.join(root, bench[-1]), os.path.join(root, "tb/ssm_tile_activity_dump.sv")]
with open(os.path.join(out, "files.f"), "w") as stream:
    stream.writelines(name + "\n" for name in order)
PYTHON

(cd "$out" && poppy sim -nospecify --threads 3 --build-threads 3 --top ssm_cluster_tb -f files.f \
  +test=workload +period_ns=0.8333 +dump_from_ns=$from_ns +dump_to_ns=$to_ns) > "$out/run.log" 2>&1
result=$?
if [ $result -ne 0 ] || ! grep -q '^BENCH PASS$' "$out/run.log" || [ ! -s "$out/tile0.vcd" ]; then
  echo "tile_activity FAIL: the gate-level run failed or wrote no dump (exit $result), see $out/run.log"
  exit 1
fi
grep '^BENCH PASS$' "$out/run.log"
