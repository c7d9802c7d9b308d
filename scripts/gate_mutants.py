import argparse
import collections
import concurrent.futures
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_flush_gates import FAULT, CannotRun, cell_models, repository, run, set_pin, simulation_netlist

KINDS = {
    "enable_high": ("ENA", "1'b1"),
    "enable_low": ("ENA", "1'b0"),
    "test_enable_high": ("SE", "1'b1"),
}
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
RUN_SECONDS = 900

# the lane clock gates are instantiated in the RTL, and the RTL mutants cover their enables
RTL_GATE = re.compile(r"u_clock_gate\.u_cell$")


def read_instances(text):
    instances = {}
    for cell, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\);", text, re.M | re.S):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^)]*)\)", body)}
        instances[name] = (cell, pins)
    return instances


def gate_units(instances):
    gates = {name: pins for name, (cell, pins) in instances.items() if CLOCK_GATE.match(cell) and not RTL_GATE.search(name)}
    clock_of = {pins.get("GCLK"): name for name, pins in gates.items()}
    units = collections.defaultdict(collections.Counter)
    registers = collections.defaultdict(set)
    for name, (cell, pins) in instances.items():
        gate = clock_of.get(pins.get("CLK"))
        if gate and not CLOCK_GATE.match(cell):
            units[gate][name.split(".")[0]] += 1
            registers[gate].add(name.split("$")[0])
    return ({gate: "+".join(sorted(units[gate])) or "none" for gate in gates},
            {gate: sum(units[gate].values()) for gate in gates}, registers)


def sample(units, count, seed):
    by_unit = collections.defaultdict(list)
    for gate, unit in sorted(units.items()):
        by_unit[unit].append(gate)
    generator = random.Random(seed)
    for gates in by_unit.values():
        generator.shuffle(gates)

    # take the units in turn, so that every unit has a gate before any has two
    chosen = []
    while len(chosen) < count and any(by_unit.values()):
        for unit in sorted(by_unit):
            if by_unit[unit] and len(chosen) < count:
                chosen.append(by_unit[unit].pop())
    return chosen


def read_list(path, instances, units):
    mutants = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) != 2 or words[1] not in KINDS:
                raise CannotRun(f"{path}:{number}: a line gives a gate and one of {', '.join(KINDS)}")
            gate, kind = words
            if gate not in instances:
                raise CannotRun(f"{path}:{number}: the netlist has no instance {gate}")
            if gate not in units:
                raise CannotRun(f"{path}:{number}: {gate} is a {instances[gate][0]}, not a clock gate that synthesis inferred")
            mutants.append((gate, kind))
    if not mutants:
        raise CannotRun(f"{path} names no mutant")
    return mutants


# Each line names a register that the gate clocks, since synthesis numbers its gates anew: a
# line whose gate no longer clocks that register stops the run, and the list is read again.
def read_equivalent(path, units, registers):
    equivalent = {}
    if path:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#")[0].split(None, 3)
                if not words:
                    continue
                if len(words) != 4 or words[1] not in KINDS:
                    raise CannotRun(f"{path}:{number}: a line gives a gate, a kind, a register that the gate clocks and the reason that the fault is equivalent")
                gate, kind, register, reason = words
                if gate not in units:
                    raise CannotRun(f"{path}:{number}: {gate} is not a clock gate that synthesis inferred in this netlist")
                if register not in registers[gate]:
                    raise CannotRun(f"{path}:{number}: {gate} does not clock {register} in this netlist; read the list again against it")
                equivalent[(gate, kind)] = reason.strip()
    return equivalent


# The netlist stands in for the tile, or with --shadow runs beside each RTL tile and is compared
# with it at the tile's outputs in every cycle. Files of further runs follow the bench, and act
# only where a run's plusargs ask for them.
def bench_files(root, models, tile, shadow, more_files=()):
    design = json.load(open(os.path.join(root, "designs", "ssm_cluster.json")))
    tile_files = set(json.load(open(os.path.join(root, "designs", "ssm_tile.json")))["files"])
    packages = [name for name in design["files"] if name.endswith("_pkg.sv")]
    rest = [name for name in design["files"] if name not in packages and (shadow or name not in tile_files)]
    bench = design["bench"]["files"]
    files = [os.path.join(root, name) for name in packages + bench[:-1]] + [models, tile]
    files += [os.path.join(root, name) for name in rest] + [os.path.join(root, bench[-1])]
    if shadow:
        files.append(os.path.join(root, "tb", "gate", "ssm_tile_shadow.sv"))
    files += [os.path.join(root, name) for name in more_files]
    return files, design["bench"]["plusargs"]


def write_netlist(source_text, path, shadow):
    with open(path + ".edited", "w") as handle:
        handle.write(source_text)
    simulation_netlist(path + ".edited", path)
    os.remove(path + ".edited")
    if shadow:
        text = open(path).read()
        if not re.search(r"^module ssm_tile\b", text, re.M):
            raise CannotRun("the netlist has no module ssm_tile")
        with open(path, "w") as handle:
            handle.write(re.sub(r"^module ssm_tile\b", "module ssm_tile_gates", text, flags=re.M))


def simulate(work, tile, models, root, runs, stop_at_failure, shadow, more_files):
    files, _ = bench_files(root, models, tile, shadow, more_files)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as handle:
        handle.writelines(path + "\n" for path in files)
    command = os.environ.get("GATE_BENCH", os.path.join(root, "tools", "gate_bench.sh"))
    results = []
    for plusargs in runs:
        log = os.path.join(work, "run." + plusargs.replace("+", "").replace("=", "_").replace(" ", ",") + ".log")
        with open(log, "w") as handle:
            try:
                status = subprocess.run([command, file_list, os.path.join(work, "cache")] + plusargs.split(),
                                        stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
            except subprocess.TimeoutExpired:
                status = "time-out"
        output = open(log).read()
        passed = status == 0 and re.search(r"^BENCH PASS$", output, re.M) and not re.search(r"^BENCH FAIL$", output, re.M)
        if shadow and passed:
            counts = [int(count) for count in re.findall(r"^shadow .*: (\d+) cycles compared", output, re.M)]
            if len(counts) != 8 or min(counts) == 0:
                raise CannotRun(f"the shadow tiles did not all compare, see {log}")
        # the bench's watchdog ends every run with a verdict, so a run without one did not run
        if not re.search(r"^BENCH (PASS|FAIL)$", output, re.M):
            raise CannotRun(f"the run reached no verdict (exit {status}), see {log}")
        first = re.search(r"^.*(ERROR|[Ee]rror|time limit).*$", output, re.M)
        results.append((plusargs, bool(passed), first.group(0)[:160] if first else f"exit {status}"))
        if not passed and stop_at_failure:
            break
    return results


def main():
    parser = argparse.ArgumentParser(description="faults on a netlist's inferred clock gates against the cluster bench")
    parser.add_argument("--netlist", required=True, help="synthesized tile netlist")
    parser.add_argument("--list", help="mutants, one a line: gate instance and kind")
    parser.add_argument("--sample", type=int, default=40, help="gates drawn when no list is given")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--equivalent", help="gate, kind and reason of each mutant shown equivalent")
    parser.add_argument("--runs", nargs="*", help="plusargs of each bench run, by default the design's")
    parser.add_argument("--more-runs", nargs="*", default=[], help="plusargs of further runs after the bench's")
    parser.add_argument("--more-files", nargs="*", default=[], help="files compiled after the bench for every run")
    parser.add_argument("--shadow", action="store_true", help="run the netlist beside each RTL tile, compared at its outputs")
    parser.add_argument("--then-shadow", action="store_true", help="run the survivors of the bench again with --shadow")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("NUM_CORES", "1")))
    parser.add_argument("--work", default="build/gate_mutants")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    arguments = parser.parse_args()

    start = time.time()
    root = repository()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    if not os.path.isfile(arguments.netlist):
        raise CannotRun(f"no netlist: {arguments.netlist}")
    text = open(arguments.netlist).read()
    instances = read_instances(text)
    units, sizes, registers = gate_units(instances)
    if not units:
        raise CannotRun("the netlist has no clock gate that synthesis inferred")

    if arguments.list:
        mutants = read_list(arguments.list, instances, units)
    else:
        mutants = [(gate, kind) for gate in sample(units, arguments.sample, arguments.seed) for kind in KINDS]
        with open(os.path.join(work, "mutants.txt"), "w") as handle:
            handle.writelines(f"{gate} {kind}\n" for gate, kind in mutants)
    equivalent = read_equivalent(arguments.equivalent, units, registers)
    _, runs = bench_files(root, "", "", False)
    runs = (arguments.runs or runs) + arguments.more_runs
    for name in arguments.more_files:
        if not os.path.isfile(os.path.join(root, name)):
            raise CannotRun(f"no bench file: {name}")
    models, _ = cell_models(work, arguments.platform)
    print(f"{len(units)} inferred gates, {len(mutants)} mutants, {len(runs)} bench runs "
          f"({len(arguments.more_runs)} beside the bench's)")

    # the bench alone first, then with --then-shadow the survivors beside the RTL tiles
    modes = [arguments.shadow] + ([True] if arguments.then_shadow and not arguments.shadow else [])
    pending = list(range(len(mutants)))
    caught = {}
    shown_equivalent = []
    for shadow in modes:
        label = "shadow" if shadow else "bench"
        work_mode = os.path.join(work, label)

        # the netlist as it is must pass every run, or no mutant can be judged
        baseline = os.path.join(work_mode, "baseline")
        os.makedirs(baseline, exist_ok=True)
        write_netlist(text, os.path.join(baseline, "ssm_tile.v"), shadow)
        failed = [result for result in simulate(baseline, os.path.join(baseline, "ssm_tile.v"), models, root, runs, False, shadow, arguments.more_files) if not result[1]]
        if failed:
            raise CannotRun(f"the unchanged netlist fails {failed[0][0]} ({label}): {failed[0][2]}")
        print(f"{label}: baseline passes {len(runs)} runs, {len(pending)} mutants to judge")

        def judge(index):
            gate, kind = mutants[index]
            folder = os.path.join(work_mode, f"mutant{index:03d}")
            os.makedirs(folder, exist_ok=True)
            pin, value = KINDS[kind]
            netlist = os.path.join(folder, "ssm_tile.v")
            write_netlist(set_pin(text, gate, pin, value), netlist, shadow)
            results = simulate(folder, netlist, models, root, runs, True, shadow, arguments.more_files)

            # a mutant's build takes about half a gigabyte, and only its logs are kept
            shutil.rmtree(os.path.join(folder, "cache"), ignore_errors=True)
            os.remove(netlist)
            return index, results[-1] if not results[-1][1] else None

        survivors = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
            for index, failure in pool.map(judge, pending):
                gate, kind = mutants[index]
                where = f"{gate:<16} {kind:<17} {units[gate]:<28} {sizes[gate]:>3} registers"
                if failure:
                    caught[index] = label
                    print(f"caught    {where}  {label} {failure[0]}: {failure[2]}")
                elif (gate, kind) in equivalent:
                    shown_equivalent.append(index)
                    print(f"equivalent {where}  {equivalent[(gate, kind)]}")
                else:
                    survivors.append(index)
                    print(f"SURVIVES  {where}  {label}")
        pending = survivors

    by_bench = sum(1 for label in caught.values() if label == "bench")
    by_shadow = len(caught) - by_bench
    print(f"{len(mutants)} mutants: {by_bench} caught by the bench, {by_shadow} by the shadow comparison, "
          f"{len(shown_equivalent)} shown equivalent, {len(pending)} survive; run time {time.time() - start:.0f} s")
    for kind in KINDS:
        total = sum(1 for mutant in mutants if mutant[1] == kind)
        lost = sum(1 for index in pending if mutants[index][1] == kind)
        print(f"  {kind:<17} {total - lost} of {total} caught or equivalent")
    for index in pending:
        print(f"survivor  {mutants[index][0]} {mutants[index][1]}")
    if pending:
        print(f"FAIL  {len(pending)} mutants survive")
        return FAULT
    print("pass  every mutant caught or shown equivalent")
    return 0


if __name__ == "__main__":
    run(main)
