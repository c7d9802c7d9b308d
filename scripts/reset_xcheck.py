import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_flush_gates import FAULT, CannotRun, cell_models, repository, run, simulate, simulation_netlist


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of a gate-level netlist")
    parser.add_argument("level", choices=["ssm_tile", "ssm_cluster"])
    parser.add_argument("--tile-netlist", default="build/ssm_tile/route/route.v")
    parser.add_argument("--cluster-netlist", default="build/ssm_cluster/route/route.v")
    parser.add_argument("--recipe", help="edits applied to the netlist of the level before the check")
    parser.add_argument("--work", default="build/gatesim")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    arguments = parser.parse_args()

    start = time.time()
    work = os.path.abspath(os.path.join(arguments.work, f"reset_xcheck_{arguments.level}"))
    os.makedirs(work, exist_ok=True)
    models, _ = cell_models(work, arguments.platform)

    # the tile netlist serves both levels, and a recipe edits the netlist of the level checked
    netlists = [os.path.join(work, "ssm_tile.v")]
    tile_recipe = arguments.recipe if arguments.level == "ssm_tile" else None
    simulation_netlist(arguments.tile_netlist, netlists[0], tile_recipe)
    if arguments.level == "ssm_cluster":
        netlists.append(os.path.join(work, "ssm_cluster.v"))
        simulation_netlist(arguments.cluster_netlist, netlists[1], arguments.recipe)

    name = f"reset_xcheck_{arguments.level.removeprefix('ssm_')}_tb"
    bench = os.path.join(repository(), "tb", "gate", f"{name}.sv")
    status, output, log = simulate(name, [models] + netlists + [bench], work, "reset")

    controls = re.findall(r"^control .*$", output, re.M)
    for line in re.findall(r"^(?:start|unknown|control): .*$|^(?:unknown|control) .*$", output, re.M):
        print(line)
    print(f"run time: {time.time() - start:.0f} s")
    if len(controls) == 0:
        raise CannotRun(f"the simulation exited with {status} and reported no control output, see {log}")
    start_line = re.search(r"^start: (\d+) of (\d+)", output, re.M)
    if not start_line or start_line.group(1) != start_line.group(2):
        raise CannotRun("the control outputs were not unknown before the first clock edge, so the flops did not start unknown")
    if status == 0 and re.search(r"^reset check: .* known", output, re.M):
        print(f"pass  reset check of {arguments.level}: {len(controls)} control outputs known after reset")
        return 0
    unknown = [line for line in controls if not re.search(r"unknown in 0 of", line)]
    print(f"FAIL  reset check of {arguments.level}: {len(unknown)} control outputs unknown after reset (simulation exit {status})")
    return FAULT


if __name__ == "__main__":
    run(main)
