import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_flush_gates import FAULT, CannotRun, cell_models, parse_netlist, repository, run, simulate, simulation_netlist

CHAIN_LIMIT = 800
TILES = 8
TILE_CHAINS = 16
TOP_CHAINS = 8
CLOCK_ROOTS = {"clk": "u_core_clock_mux.u_select_gate", "axi_clk": "u_axi_clock_mux.u_select_gate"}
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7")
LATCH = re.compile(r"^D[HL]Lx\w*_ASAP7")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7")


class Netlist:
    def __init__(self, module, cell_outputs, blocks):
        self.module = module
        self.blocks = blocks
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)

        self.driver = {}
        self.loads = {}
        for instance in module.instances:
            if instance.cell in blocks:
                block = blocks[instance.cell]
                for pin, connection in list(instance.pins.items()):
                    direction, width = block.module.ports[pin]
                    nets = connection_bits(connection, width)
                    for bit, net in enumerate(nets):
                        name = pin if width == 1 else f"{pin}[{bit}]"
                        self.connect(net, instance, name, direction == "output")
                continue
            if instance.cell not in cell_outputs:
                raise CannotRun(f"no model of cell {instance.cell} ({instance.name})")
            outputs = cell_outputs[instance.cell]
            for pin, connection in instance.pins.items():
                self.connect(connection_bits(connection, 1)[0], instance, pin, pin in outputs)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            following = self.parent.get(net, net)
            self.parent[net] = root
            net = following
        return root

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.parent[left] = right

    def connect(self, net, instance, pin, is_output):
        if net is None:
            return
        net = self.find(net)
        if is_output:
            self.driver[net] = (instance, pin)
        else:
            self.loads.setdefault(net, []).append((instance, pin))

    def pin_net(self, instance, pin):
        if instance.cell in self.blocks:
            match = re.match(r"(\w+)\[(\d+)\]$", pin)
            base, bit = (match.group(1), int(match.group(2))) if match else (pin, 0)
            width = self.blocks[instance.cell].module.ports[base][1]
            net = connection_bits(instance.pins.get(base, ""), width)[bit]
        else:
            net = connection_bits(instance.pins.get(pin, ""), 1)[0]
        return None if net is None else self.find(net)

    def endpoints(self, net, parity):
        found = []
        stack = [(net, parity, [])]
        seen = set()
        while stack:
            net, parity, latches = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.scan_outputs.get(net, []):
                found.append(("port", port, parity, latches))
            for instance, pin in self.loads.get(net, []):
                cell = instance.cell
                if cell in self.blocks:
                    match = re.match(r"scan_in\[(\d+)\]$", pin)
                    if match:
                        found.append(("block", (instance, int(match.group(1))), parity, latches))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, parity, latches))
                elif BUFFER.match(cell) and pin == "A":
                    stack.append((self.pin_net(instance, "Y"), parity, latches))
                elif INVERTER.match(cell) and pin == "A":
                    stack.append((self.pin_net(instance, "Y"), parity ^ 1, latches))
                elif LATCH.match(cell) and pin == "D":
                    stack.append((self.pin_net(instance, "Q"), parity, latches + [instance]))
        return found

    def clock_root(self, net):
        for _ in range(200):
            if net is None:
                return "undriven"
            if net in self.input_ports:
                return self.input_ports[net]
            if net not in self.driver:
                return f"undriven net {net}"
            instance, pin = self.driver[net]
            cell = instance.cell
            if BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pin_net(instance, "A")
            elif CLOCK_GATE.match(cell):
                net = self.pin_net(instance, "CLK")
            else:
                return instance.name
        return "loop"

    def index_ports(self):
        self.input_ports = {}
        self.scan_outputs = {}
        for port, (direction, width) in self.module.ports.items():
            for bit in range(width):
                name = port if width == 1 else f"{port}[{bit}]"
                net = self.find(name)
                if direction == "output" and port == "scan_out":
                    self.scan_outputs.setdefault(net, []).append(name)
                else:
                    self.input_ports[net] = name


def connection_bits(connection, width):
    connection = connection.strip()
    if connection == "":
        return [None] * width
    if connection.startswith("{"):
        items = [item.strip() for item in connection[1:-1].split(",")]
        if len(items) != width:
            raise CannotRun(f"concatenation of {len(items)} bits on a port of {width}")
        return [clean(item) for item in reversed(items)]
    if width == 1:
        return [clean(connection)]
    return [f"{clean(connection)}[{bit}]" for bit in range(width)]


def clean(net):
    if re.match(r"^\d+'[bh]", net):
        return None
    return net[1:].strip() if net.startswith("\\") else net


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.parity = 0
        self.flops = []
        self.latches = 0
        self.roots = []
        self.faults = []


def trace_chains(netlist, chains, block_chains):
    netlist.index_ports()
    used_flops = {}
    used_block_chains = {}
    traced = []
    for index in range(chains):
        chain = Chain(index)
        traced.append(chain)
        net = netlist.find(f"scan_in[{index}]")
        parity = 0
        root = None
        while True:
            found = netlist.endpoints(net, parity)
            if len(found) != 1:
                names = ", ".join(describe(item) for item in found[:4])
                where = chain.flops[-1] if chain.flops else f"scan_in[{index}]"
                chain.faults.append(f"link after {where} reaches {len(found)} scan inputs or outputs" + (f" ({names})" if names else ""))
                break
            kind, target, parity, latches = found[0]
            chain.latches += len(latches)
            if kind == "port":
                if target != f"scan_out[{index}]":
                    chain.faults.append(f"ends at {target}")
                break
            if kind == "flop":
                if target.name in used_flops:
                    chain.faults.append(f"reaches {target.name} again, which chain {used_flops[target.name]} holds")
                    break
                used_flops[target.name] = index
                element_root = netlist.clock_root(netlist.pin_net(target, "CLK"))
                chain.flops.append(target.name)
                chain.length += 1
                parity ^= 1
                net = netlist.pin_net(target, "QN")
            else:
                instance, bit = target
                key = (instance.name, bit)
                if key in used_block_chains:
                    chain.faults.append(f"passes {instance.name} chain {bit} again")
                    break
                used_block_chains[key] = index
                inner = block_chains[instance.cell][bit]
                element_root = netlist.clock_root(netlist.pin_net(instance, "clk"))
                chain.flops.append(f"{instance.name}/chain{bit}")
                chain.length += inner.length
                parity ^= inner.parity
                net = netlist.pin_net(instance, f"scan_out[{bit}]")
            if root is not None and element_root != root and not latches:
                chain.faults.append(f"passes from the {root} tree to the {element_root} tree without a lockup latch")
            root = element_root
            if element_root not in chain.roots:
                chain.roots.append(element_root)
            if net is None:
                chain.faults.append(f"{chain.flops[-1]} drives nothing")
                break
        chain.parity = parity
        if chain.length > CHAIN_LIMIT:
            chain.faults.append(f"{chain.length} flops, over the limit of {CHAIN_LIMIT}")

    loose = [instance.name for instance in netlist.module.instances if SCAN_FLOP.match(instance.cell) and instance.name not in used_flops]
    return traced, loose, used_block_chains


def describe(item):
    kind, target, _, _ = item
    if kind == "port":
        return target
    if kind == "flop":
        return target.name
    return f"{target[0].name}/scan_in[{target[1]}]"


def read_shifts(output, chains):
    inputs = []
    outputs = []
    for line in output.splitlines():
        match = re.match(r"^\s*shift\s+(\d+)\s+([01xzXZ]+)\s+([01xzXZ]+)\s*$", line)
        if not match:
            continue
        if int(match.group(1)) != len(inputs):
            raise CannotRun(f"shift record out of order at cycle {match.group(1)}")
        inputs.append(match.group(2).lower()[::-1])
        outputs.append(match.group(3).lower()[::-1])
    if not inputs or len(inputs[0]) != chains:
        raise CannotRun("the bench printed no shift records of the expected width")
    return inputs, outputs


def flush_lag(inputs, outputs, chain, marker):
    cycles = len(inputs)
    sent = [inputs[cycle][chain] for cycle in range(cycles)]
    seen = [outputs[cycle][chain] for cycle in range(cycles)]
    matches = []
    for lag in range(cycles - marker):
        for parity in (0, 1):
            if all(seen[cycle] in "01" and int(seen[cycle]) == int(sent[cycle - lag]) ^ parity for cycle in range(lag, cycles)):
                matches.append((lag, parity))
    return matches


def parity_name(parity):
    return "inverting" if parity else "true"


def main():
    parser = argparse.ArgumentParser(description="scan flush of a gate-level netlist")
    parser.add_argument("level", choices=["ssm_tile", "ssm_cluster"])
    parser.add_argument("--tile-netlist", default="build/ssm_tile/route/route.v")
    parser.add_argument("--cluster-netlist", default="build/ssm_cluster/route/route.v")
    parser.add_argument("--recipe", help="edits applied to the netlist of the level before the check")
    parser.add_argument("--work", default="build/gatesim")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    arguments = parser.parse_args()

    start = time.time()
    root = repository()
    work = os.path.abspath(os.path.join(arguments.work, f"scan_flush_{arguments.level}"))
    os.makedirs(work, exist_ok=True)
    models, cell_outputs = cell_models(work, arguments.platform)

    # netlists for the simulator, without fill, decap and tap cells
    tile_netlist = os.path.join(work, "ssm_tile.v")
    tile_recipe = arguments.recipe if arguments.level == "ssm_tile" else None
    simulation_netlist(arguments.tile_netlist, tile_netlist, tile_recipe)
    netlists = [tile_netlist]
    if arguments.level == "ssm_cluster":
        cluster_netlist = os.path.join(work, "ssm_cluster.v")
        simulation_netlist(arguments.cluster_netlist, cluster_netlist, arguments.recipe)
        netlists.append(cluster_netlist)

    # chains from the netlist, SI to QN
    tile_modules = parse_netlist(tile_netlist)
    if "ssm_tile" not in tile_modules:
        raise CannotRun("the tile netlist has no module ssm_tile")
    tile = Netlist(tile_modules["ssm_tile"], cell_outputs, {})
    tile.chains, tile_loose, _ = trace_chains(tile, TILE_CHAINS, {})
    faults = []
    if arguments.level == "ssm_tile":
        chains = tile.chains
        loose = tile_loose
    else:
        tile_faults = sum(len(chain.faults) for chain in tile.chains) + len(tile_loose)
        if tile_faults:
            faults.append(f"the tile netlist has {tile_faults} scan faults of its own")
        cluster_modules = parse_netlist(cluster_netlist)
        if "ssm_cluster" not in cluster_modules:
            raise CannotRun("the cluster netlist has no module ssm_cluster")
        netlist = Netlist(cluster_modules["ssm_cluster"], cell_outputs, {"ssm_tile": tile})
        chains, loose, used = trace_chains(netlist, TILES * TILE_CHAINS + TOP_CHAINS, {"ssm_tile": tile.chains})
        instances = [instance for instance in netlist.module.instances if instance.cell == "ssm_tile"]
        if len(instances) != TILES:
            faults.append(f"{len(instances)} tile instances, not {TILES}")
        for instance in instances:
            for bit in range(TILE_CHAINS):
                if (instance.name, bit) not in used:
                    faults.append(f"{instance.name} chain {bit} is on no cluster chain")
        for chain in chains[:TILES * TILE_CHAINS]:
            expected = f"u_tile{chain.index // TILE_CHAINS}/chain{chain.index % TILE_CHAINS}"
            if chain.flops != [expected]:
                chain.faults.append(f"holds {', '.join(chain.flops[:3])} instead of {expected}")

        # the top's last chain holds its axi_clk registers and the others its clk registers
        for chain in chains[TILES * TILE_CHAINS:]:
            clock = "axi_clk" if chain.index == TILES * TILE_CHAINS + TOP_CHAINS - 1 else "clk"
            if chain.roots != [CLOCK_ROOTS[clock]]:
                chain.faults.append(f"runs on {', '.join(chain.roots)}, not on the {clock} root alone")
    traced_seconds = time.time() - start

    # flush by simulation
    bench = os.path.join(root, "tb", "gate", f"scan_flush_{arguments.level.removeprefix('ssm_')}_tb.sv")
    status, output, log = simulate(f"scan_flush_{arguments.level.removeprefix('ssm_')}_tb", [models] + netlists + [bench], work, "flush")
    if status != 0:
        raise CannotRun(f"the simulation exited with {status}, see {log}")
    inputs, outputs = read_shifts(output, len(chains))
    marker = 24

    print(f"{'chain':>5}  {'netlist':>7}  {'parity':>9}  {'flush':>7}  {'parity':>9}  clock")
    for chain in chains:
        matches = flush_lag(inputs, outputs, chain.index, marker)
        flush_length = "none"
        flush_parity = "-"
        if len(matches) == 1:
            flush_length = str(matches[0][0])
            flush_parity = parity_name(matches[0][1])
            if chain.faults == [] and matches[0] != (chain.length, chain.parity):
                chain.faults.append(f"the flush shows {matches[0][0]} flops, {flush_parity}, against {chain.length}, {parity_name(chain.parity)} in the netlist")
        elif not matches:
            chain.faults.append("the flush pattern never arrives at scan_out")
        else:
            chain.faults.append(f"the flush matches {len(matches)} lengths")
        roots = ",".join(chain.roots)
        print(f"{chain.index:>5}  {chain.length:>7}  {parity_name(chain.parity):>9}  {flush_length:>7}  {flush_parity:>9}  {roots}")
        for fault in chain.faults:
            faults.append(f"chain {chain.index}: {fault}")

    for name in loose[:10]:
        faults.append(f"{name} is on no chain")
    if len(loose) > 10:
        faults.append(f"{len(loose) - 10} more scan flops are on no chain")

    with open(os.path.join(work, "chains.txt"), "w") as handle:
        for chain in chains:
            for position, name in enumerate(chain.flops):
                handle.write(f"{chain.index} {position} {name}\n")

    lengths = [chain.length for chain in chains]
    print(f"chains {len(chains)}, lengths {min(lengths)} to {max(lengths)} (limit {CHAIN_LIMIT}), {sum(lengths)} flops, "
          f"{sum(chain.latches for chain in chains)} lockup latches, {len(inputs)} shift cycles")
    print(f"run time: netlist {traced_seconds:.0f} s, total {time.time() - start:.0f} s")
    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        print(f"FAIL  scan flush of {arguments.level}: {len(faults)} faults")
        return FAULT
    print(f"pass  scan flush of {arguments.level}: {len(chains)} chains")
    return 0


if __name__ == "__main__":
    run(main)
