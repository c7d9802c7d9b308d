#!/bin/bash
# activity.sh ROOT OUT [DESIGN]
# The bench's workload run of ROOT in the simulator, at the first clock's period, with the cluster
# top and the tiles' ports dumped to OUT/activity.vcd. The run's log is OUT/workload.log. DESIGN is
# the cluster's design file, designs/ssm_cluster.json unless given.
set -u
root=$(cd "$1" && pwd) || exit 1
out=$2
design=${3:-designs/ssm_cluster.json}
mkdir -p "$out" || exit 1
out=$(cd "$out" && pwd)

# the package first, then the bench's packages, the kit cells' models, the rest of the RTL, the bench and the dump
python3 - "$root" "$out/files.f" "$out/plusargs.txt" "$design" <<'PYTHON' || exit 1
import glob, json, os, sys
root, files, plusargs, design_file = sys.argv[1:]
design = json.load(open(os.path.join(root, design_file)))
rtl = design["files"]
bench = design["bench"]["files"]
packages = [name for name in rtl if name.endswith("_pkg.sv")]
order = packages + bench[:-1] + sorted(os.path.relpath(name, root) for name in glob.glob(os.path.join(root, "tb/models/*.sv")))
order += [name for name in rtl if name not in packages] + bench[-1:] + ["tb/ssm_cluster_activity.sv"]
with open(files, "w") as stream:
    stream.writelines(os.path.join(root, name) + "\n" for name in order)
runs = [run for run in design["bench"]["plusargs"] if "+test=workload" in run.split()]
if len(runs) != 1:
    sys.exit(f"the bench has {len(runs)} workload runs, not one")
period = design["clocks"][0]["period_ns"]
with open(plusargs, "w") as stream:
    stream.write(f"{runs[0]} +period_ns={period}\n")
PYTHON

rm -f "$out/activity.vcd"
(cd "$root" && poppy sim -nospecify --threads 1 --build-threads 2 --cache "$out/cache" \
  --top ssm_cluster_tb --top ssm_cluster_activity -f "$out/files.f" $(cat "$out/plusargs.txt") \
  +activity_vcd="$out/activity.vcd") > "$out/workload.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$out/workload.log" || [ ! -s "$out/activity.vcd" ]; then
  echo "activity FAIL workload run (exit $status), see $out/workload.log"
  exit 1
fi
grep '^FIGURE power_' "$out/workload.log"
