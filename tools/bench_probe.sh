#!/bin/bash
# bench_probe.sh ROOT OUT [--no-assert] [--zero-start] [PLUSARGS ...]
# The cluster bench of ROOT in the simulator with the lane clock probe bound to the clock gate
# cells and the operand room probe bound to each tile, once for each run of the design's bench,
# or once with PLUSARGS. Logs go to OUT.
set -u
root=$(cd "$1" && pwd) || exit 1
out=$2
shift 2
options=()
while [ $# -gt 0 ]; do
  case "$1" in
    --no-assert) options+=(--no-assert) ;;
    --zero-start) options+=(--x-initial 0) ;;
    *) break ;;
  esac
  shift
done
mkdir -p "$out" || exit 1
out=$(cd "$out" && pwd)

# the package first, then the bench's packages, the kit cells' models, the rest of the RTL,
# the bench and the probes
python3 - "$root" "$out/files.f" "$out/runs.txt" "$@" <<'EOF' || exit 1
import glob, json, os, sys
root, files, runs, given = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
design = json.load(open(os.path.join(root, "designs/ssm_cluster.json")))
rtl = design["files"]
bench = design["bench"]["files"]
packages = [name for name in rtl if name.endswith("_pkg.sv")]
order = packages + bench[:-1] + sorted(os.path.relpath(name, root) for name in glob.glob(os.path.join(root, "tb/models/*.sv")))
order += [name for name in rtl if name not in packages] + bench[-1:] + ["tb/ssm_lane_clock_probe.sv", "tb/ssm_tile_room_probe.sv"]
with open(files, "w") as stream:
    stream.writelines(os.path.join(root, name) + "\n" for name in order)
with open(runs, "w") as stream:
    stream.writelines(line + "\n" for line in ([" ".join(given)] if given else design["bench"]["plusargs"]))
EOF

status=0
while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$out/run.$name.log"
  (cd "$root" && poppy sim -nospecify --threads 1 --build-threads 2 --cache "$out/cache" "${options[@]}" \
    --top ssm_cluster_tb -f "$out/files.f" $plusargs +lane_probe +room_probe) > "$log" 2>&1
  result=$?
  if [ $result -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q '^BENCH FAIL$' "$log"; then
    echo "pass  $name"
  else
    echo "FAIL  $name (exit $result), see $log"
    grep -m 5 -E '^ERROR|[Aa]ssert' "$log" | sed 's/^/      /'
    status=1
  fi
done < "$out/runs.txt"
exit $status
