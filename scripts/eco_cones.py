#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import json
import re
import subprocess
import sys
from collections import defaultdict

import numpy

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", re.M)
MASTER = re.compile(r"^(\w+?)(?:x[\dp]+[A-Za-z]*)?_ASAP7_75t_(?:R|L|SL)$")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\(\s*\.", re.M)
LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", re.M)
LIBERTY_PIN = re.compile(r"(?<![\w])pin\s*\(\s*\"?(\w+)\"?\s*\)")
LIBERTY_FUNCTION = re.compile(r"\bfunction\s*:\s*\"([^\"]+)\"")

# cells whose outputs start a cone: registers, clock gates and ties
LEAVES = ("DFF", "SDF", "ICG", "DLL", "DHL", "ASYNC")
TIES = {"TIEHI": "1", "TIELO": "0"}
BUFFERS = ("BUF", "HB")
SYMMETRIC = ("AND", "OR", "NAND", "NOR", "XOR", "XNOR", "MAJ", "FA", "HA")
GROUPED = ("AO", "OA", "AOI", "OAI")
WORDS = 32


def base_of(master):
    found = MASTER.match(master)
    if not found:
        raise ValueError(f"cell {master} has no recognised name")
    return found.group(1)


def family_of(base):
    return re.match(r"[A-Z]+", base).group(0)


def plain(name):
    # an escaped name keeps its brackets as the database does, a bus bit keeps its index
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def fresh(prefix, name):
    return prefix + re.sub(r"\W", "_", name.replace("\\", ""))


# Liberty functions, parsed into nested tuples: ("pin", P), ("not", X), ("and", X, Y), ("or", X, Y), ("xor", X, Y)
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*+^&|']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            node = inner
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"\w", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"function {text} not read to its end")
    return tree


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        starts = [(m.start(), m.group(1)) for m in LIBERTY_CELL.finditer(text)] + [(len(text), None)]
        for (start, name), (end, _) in zip(starts, starts[1:]):
            if not MASTER.match(name):
                continue
            base = base_of(name)
            if base in functions:
                continue
            outputs = {}
            cell = text[start:end]
            pins = [(m.start(), m.group(1)) for m in LIBERTY_PIN.finditer(cell)] + [(len(cell), None)]
            for (begin, pin), (finish, _) in zip(pins, pins[1:]):
                body = cell[begin:finish]
                found = LIBERTY_FUNCTION.search(body)
                if found and found.group(1).strip() not in ("0", "1") and re.search(r"direction\s*:\s*output", body):
                    outputs[pin] = parse_function(found.group(1))
            if outputs:
                functions[base] = outputs
    return functions


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.path = path
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        for direction, msb, lsb, names in PORT.findall(text):
            for port in names.split(","):
                port = plain(port)
                bits = [f"{port}[{i}]" for i in range(int(lsb), int(msb) + 1)] if msb else [port]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        for master, name, body in INSTANCE.findall(text):
            name = plain(name)
            pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net.strip()}
            if not pins:
                continue
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    if net in self.driver:
                        raise ValueError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            raise ValueError(f"{path}: no cells read")
        others = sorted({m for m, _ in STATEMENT.findall(text) if not MASTER.match(m)})
        if others:
            raise ValueError(f"{path}: instances of cells that are not the kit's: {others[:5]}")

    def is_register(self, name):
        return base_of(self.cells[name][0]).startswith(("DFF", "SDF"))

    def registers(self):
        return sorted(name for name in self.cells if self.is_register(name))


class Keys:
    """Structural keys of nets, shared by every netlist given: equal keys are equal functions of the same
    registers and ports. Buffers are transparent, inverter pairs cancel and like pins are taken in any order."""

    def __init__(self):
        self.table = {}
        self.definition = []
        self.inverse = {}

    def intern(self, key, definition):
        if key not in self.table:
            self.table[key] = len(self.definition)
            self.definition.append(definition)
        return self.table[key]

    def of(self, netlist, net, memo):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            missing = self.inputs_missing(netlist, current, memo)
            if missing:
                stack.extend(missing)
                continue
            memo[current] = self.key(netlist, current, memo)
            stack.pop()
        return memo[net]

    def inputs_missing(self, netlist, net, memo):
        if net not in netlist.driver:
            return []
        cell, pin = netlist.driver[net]
        master, pins = netlist.cells[cell]
        base = base_of(master)
        if base in TIES or base.startswith(LEAVES):
            return []
        return [n for p, n in pins.items() if p not in OUTPUT_PINS and n not in memo]

    def key(self, netlist, net, memo):
        if net in ("1'b0", "1'b1"):
            return self.intern(("const", net[-1]), ("const", net[-1]))
        if net not in netlist.driver:
            if net in netlist.inputs:
                return self.intern(("port", net), ("leaf",))
            return self.intern(("undriven", netlist.path, net), ("leaf",))
        cell, pin = netlist.driver[net]
        master, pins = netlist.cells[cell]
        base = base_of(master)
        if base in TIES:
            return self.intern(("const", TIES[base]), ("const", TIES[base]))
        if base.startswith(LEAVES):
            return self.intern(("leaf", cell, pin), ("leaf",))
        inputs = {p: memo[n] for p, n in pins.items() if p not in OUTPUT_PINS}
        if base.startswith(BUFFERS):
            return inputs["A"]
        if base == "INV":
            inner = inputs["A"]
            if inner in self.inverse:
                return self.inverse[inner]
            key = self.intern(("INV", inner), ("gate", "INV", "Y", {"A": inner}))
            self.inverse[key] = inner
            self.inverse[inner] = key
            return key
        family = family_of(base)
        if family in SYMMETRIC:
            shape = tuple(sorted(inputs.values()))
        elif family in GROUPED:
            groups = defaultdict(list)
            for p, k in inputs.items():
                groups[p[0]].append(k)
            shape = tuple(sorted(tuple(sorted(g)) for g in groups.values()))
        else:
            shape = tuple(sorted(inputs.items()))
        return self.intern((base, pin, shape), ("gate", base, pin, inputs))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "not":
        return ~evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def formula(tree, terms):
    kind = tree[0]
    if kind == "pin":
        return terms[tree[1]]
    if kind == "not":
        return f"(not {formula(tree[1], terms)})"
    return f"({kind} {formula(tree[1], terms)} {formula(tree[2], terms)})"


class Signatures:
    """Random simulation of every key, the same random words at each register and port in every netlist."""

    def __init__(self, keys, functions, seed):
        self.keys = keys
        self.functions = functions
        self.random = numpy.random.default_rng(seed)
        self.values = {}

    def of(self, key):
        stack = [key]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            definition = self.keys.definition[current]
            if definition[0] == "const":
                fill = numpy.uint64(0xFFFFFFFFFFFFFFFF) if definition[1] == "1" else numpy.uint64(0)
                self.values[current] = numpy.full(WORDS, fill, dtype=numpy.uint64)
                stack.pop()
                continue
            if definition[0] == "leaf":
                self.values[current] = self.random.integers(0, 2**64, WORDS, dtype=numpy.uint64)
                stack.pop()
                continue
            _, base, pin, inputs = definition
            missing = [k for k in inputs.values() if k not in self.values]
            if missing:
                stack.extend(missing)
                continue
            tree = ("not", ("pin", "A")) if base == "INV" else self.functions[base][pin]
            self.values[current] = evaluate(tree, {p: self.values[k] for p, k in inputs.items()})
            stack.pop()
        return self.values[key]


class Prover:
    """Equivalence of two keys by the SMT solver, each key defined once over its inputs, proven equal keys merged."""

    def __init__(self, keys, functions, timeout_ms):
        self.keys = keys
        self.functions = functions
        self.defined = {}
        self.alias = {}
        self.solver = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                       text=True, bufsize=1)
        self.send(f"(set-option :timeout {timeout_ms})")
        self.checks = 0
        self.answers = defaultdict(int)

    def send(self, line):
        self.solver.stdin.write(line + "\n")

    def term(self, key):
        if key in self.alias:
            target, inverted = self.alias[key]
            term = self.term(target)
            return f"(not {term})" if inverted else term
        stack = [key]
        while stack:
            current = stack[-1]
            if current in self.defined or current in self.alias:
                stack.pop()
                continue
            definition = self.keys.definition[current]
            if definition[0] == "const":
                self.defined[current] = "true" if definition[1] == "1" else "false"
                stack.pop()
                continue
            if definition[0] == "leaf":
                self.send(f"(declare-const k{current} Bool)")
                self.defined[current] = f"k{current}"
                stack.pop()
                continue
            _, base, pin, inputs = definition
            missing = [k for k in inputs.values() if k not in self.defined and k not in self.alias]
            if missing:
                stack.extend(missing)
                continue
            tree = ("not", ("pin", "A")) if base == "INV" else self.functions[base][pin]
            body = formula(tree, {p: self.term(k) for p, k in inputs.items()})
            self.send(f"(define-fun k{current} () Bool {body})")
            self.defined[current] = f"k{current}"
            stack.pop()
        return self.term(key) if key in self.alias else self.defined[key]

    def equal(self, first, second, inverted=False):
        left, right = self.term(first), self.term(second)
        relation = "=" if inverted else "distinct"
        self.send(f"(push 1)\n(assert ({relation} {left} {right}))\n(check-sat)\n(pop 1)")
        answer = self.solver.stdout.readline().strip()
        self.checks += 1
        self.answers[answer] += 1
        if answer not in ("sat", "unsat", "unknown"):
            raise RuntimeError(f"solver answered {answer!r}")
        return answer

    def close(self):
        self.solver.stdin.close()
        self.solver.wait()


def representative(netlist, nets):
    # the net nearest its source: driven by a cell other than a buffer, and not a port
    def rank(net):
        driver = netlist.driver.get(net)
        buffered = driver is not None and base_of(netlist.cells[driver[0]][0]).startswith(BUFFERS)
        return (net in netlist.inputs or net in netlist.outputs, buffered, len(net), net)
    return min(nets, key=rank)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--synth", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--candidates", type=int, default=8)
    parser.add_argument("--timeout-ms", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inserted-ports", nargs="*", default=[],
                        help="output ports that the layout drives and the RTL ties, such as scan outputs")
    parser.add_argument("--out", required=True, help="the patch, one edit a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    try:
        layout = Netlist(args.layout)
        synth = Netlist(args.synth)
    except ValueError as error:
        sys.exit(f"eco_cones: {error}")
    keys = Keys()
    layout_keys = {}
    synth_keys = {}
    for net in list(layout.driver) + sorted(layout.inputs):
        keys.of(layout, net, layout_keys)
    for net in list(synth.driver) + sorted(synth.inputs):
        keys.of(synth, net, synth_keys)
    missing = [b for b in {base_of(m) for m, _ in list(layout.cells.values()) + list(synth.cells.values())}
               if not (b in functions or b in TIES or b.startswith(LEAVES) or b.startswith(BUFFERS) or b == "INV")]
    if missing:
        sys.exit(f"eco_cones: no Liberty function for {sorted(missing)}")

    # layout nets by key
    nets_of_key = defaultdict(list)
    for net, key in layout_keys.items():
        nets_of_key[key].append(net)
    layout_net = {key: representative(layout, nets) for key, nets in nets_of_key.items()}

    registers = synth.registers()
    absent = [r for r in registers if r not in layout.cells or not layout.is_register(r)]
    extra = [r for r in layout.registers() if r not in synth.cells]
    if absent or extra:
        sys.exit(f"eco_cones: registers differ, {len(absent)} only synthesized ({absent[:3]}), "
                 f"{len(extra)} only in the layout ({extra[:3]})")

    # the synthesized keys that the layout lacks, in the cones of registers whose next state differs in structure
    pending = [r for r in registers if synth_keys[synth.cells[r][1]["D"]] != layout_keys[layout.cells[r][1]["D"]]]
    cone = set()
    stack = [synth_keys[synth.cells[r][1]["D"]] for r in pending]
    while stack:
        key = stack.pop()
        if key in cone or key in layout_net:
            continue
        cone.add(key)
        definition = keys.definition[key]
        if definition[0] == "gate":
            stack.extend(definition[3].values())

    depth = {}

    def depth_of(key):
        stack = [key]
        while stack:
            current = stack[-1]
            if current in depth:
                stack.pop()
                continue
            definition = keys.definition[current]
            if definition[0] != "gate" or current in layout_net:
                depth[current] = 0
                stack.pop()
                continue
            missing = [k for k in definition[3].values() if k not in depth]
            if missing:
                stack.extend(missing)
                continue
            depth[current] = 1 + max(depth[k] for k in definition[3].values())
            stack.pop()
        return depth[key]

    order = sorted(cone, key=depth_of)

    # random simulation proposes, the solver decides
    signatures = Signatures(keys, functions, args.seed)
    by_signature = defaultdict(list)
    for key in layout_net:
        by_signature[signatures.of(key).tobytes()].append(key)
    prover = Prover(keys, functions, args.timeout_ms)
    merged = 0
    for key in order:
        value = signatures.of(key)
        for inverted, probe in ((False, value), (True, ~value)):
            found = False
            for candidate in by_signature.get(probe.tobytes(), [])[:args.candidates]:
                if prover.equal(key, candidate, inverted) == "unsat":
                    prover.alias[key] = (candidate, inverted)
                    merged += 1
                    found = True
                    break
            if found:
                break

    def resolved(key, aliases):
        if key in layout_net:
            return key, False
        if key in aliases:
            return aliases[key]
        return None, False

    # The patch moves register inputs alone, so an output port whose function changed is refused.
    outputs_changed = []
    for port in sorted(synth.outputs):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in args.inserted_ports):
            continue
        if port not in layout.outputs:
            outputs_changed.append(port)
            continue
        synth_key = keys.of(synth, port, synth_keys)
        layout_key = keys.of(layout, port, layout_keys)
        target, inverted = resolved(synth_key, prover.alias)
        if synth_key == layout_key or (target == layout_key and not inverted):
            continue
        if prover.equal(synth_key, layout_key) != "unsat":
            outputs_changed.append(port)
    if outputs_changed:
        sys.exit(f"eco_cones: output ports change, which the patch does not carry: {outputs_changed[:5]}")

    # Registers whose next state changed: not merged with their own layout input, and shown different by simulation
    # or by the solver. An undecided register is taken as changed, so that its cone is copied whole.
    changed = []
    undecided = []
    for register in pending:
        synth_key = synth_keys[synth.cells[register][1]["D"]]
        layout_key = layout_keys[layout.cells[register][1]["D"]]
        target, inverted = resolved(synth_key, prover.alias)
        if target == layout_key and not inverted:
            continue
        if numpy.array_equal(signatures.of(synth_key), signatures.of(layout_key)):
            answer = prover.equal(synth_key, layout_key)
            if answer == "unsat":
                continue
            if answer == "unknown":
                undecided.append(register)
        changed.append(register)

    # copy each changed register's cone down to nets that the layout has
    new_cells = {}
    new_nets = set()
    cell_inputs = {}
    inverters = {}
    edits = []

    def layout_source(net):
        key = synth_keys[net]
        target, inverted = resolved(key, prover.alias)
        if target is None:
            return None
        name = layout_net[target]
        if not inverted:
            return name
        if keys.inverse.get(target) in layout_net:
            return layout_net[keys.inverse[target]]
        if name not in inverters:
            inverter = f"{args.prefix}inverter_{len(inverters)}"
            inverters[name] = (inverter, fresh(args.prefix, name + "_inverted"))
            new_nets.add(inverters[name][1])
            edits.append(f"cell {inverter} INVx1_ASAP7_75t_R A={name} Y={inverters[name][1]}")
            cell_inputs[inverters[name][1]] = [name]
        return inverters[name][1]

    def source(net):
        if net in ("1'b0", "1'b1"):
            keys.of(synth, net, synth_keys)
        existing = layout_source(net)
        if existing is not None:
            return existing
        if net in ("1'b0", "1'b1"):
            tie = f"{args.prefix}tie_{net[-1]}"
            if tie not in new_cells:
                new_cells[tie] = None
                new_nets.add(tie)
                master, pin = ("TIEHIx1_ASAP7_75t_R", "H") if net[-1] == "1" else ("TIELOx1_ASAP7_75t_R", "L")
                edits.append(f"cell {tie} {master} {pin}={tie}")
            return tie
        cell, _ = synth.driver[net]
        if cell not in new_cells:
            new_cells[cell] = None
            master, pins = synth.cells[cell]
            connections = []
            for pin, pin_net in sorted(pins.items()):
                if pin in OUTPUT_PINS:
                    target = fresh(args.prefix, pin_net)
                    new_nets.add(target)
                    connections.append(f"{pin}={target}")
                else:
                    connections.append(f"{pin}={source(pin_net)}")
            edits.append(f"cell {fresh(args.prefix, cell)} {master} " + " ".join(connections))
            read = [c.split("=", 1)[1] for c, (pin, _) in zip(connections, sorted(pins.items())) if pin not in OUTPUT_PINS]
            for pin, pin_net in pins.items():
                if pin in OUTPUT_PINS:
                    cell_inputs[fresh(args.prefix, pin_net)] = read
        return fresh(args.prefix, net)

    sys.setrecursionlimit(100000)

    # Where every load of a layout net and of the buffers after it is a changed register, and all of them take the same
    # synthesized net, the copied cone drives that net in place of its old driver. The buffer tree and its wires stay,
    # so the new cells drive one load, not the whole bank.
    def is_buffer(cell):
        return base_of(layout.cells[cell][0]).startswith(BUFFERS)

    groups_of_key = defaultdict(list)
    for register in changed:
        groups_of_key[layout_keys[layout.cells[register][1]["D"]]].append(register)
    rewired = []
    driven = []
    used_drivers = set()

    # the layout nets that the new cells read, from a new net back through the new cells
    def reads(net):
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for pin_net in cell_inputs.get(current, []):
                if pin_net in new_nets:
                    stack.append(pin_net)
                else:
                    found.add(pin_net)
        return found
    for key, group in sorted(groups_of_key.items()):
        nets = nets_of_key[key]
        roots = [n for n in nets if n in layout.driver and not is_buffer(layout.driver[n][0])]
        loads = {(cell, pin) for n in nets for cell, pin in layout.loads[n] if not is_buffer(cell)}
        sources = {synth.cells[r][1]["D"] for r in group}
        whole = (len(roots) == 1 and keys.definition[key][0] == "gate" and len(sources) == 1
                 and not any(n in layout.outputs for n in nets)
                 and loads == {(r, "D") for r in group}
                 and all(synth.is_register(cell) and pin == "D" for cell, pin in synth.loads[next(iter(sources))]))
        if whole:
            driver = source(next(iter(sources)))
            if driver in new_nets and driver not in used_drivers and not (reads(driver) & set(nets)):
                used_drivers.add(driver)
                driven.append(f"drive {roots[0]} {driver}")
                continue
        for register in group:
            rewired.append(f"connect {register} D {source(synth.cells[register][1]['D'])}")

    with open(args.out, "w") as stream:
        for net in sorted(new_nets):
            stream.write(f"net {net}\n")
        for edit in edits:
            stream.write(edit + "\n")
        for edit in driven + rewired:
            stream.write(edit + "\n")

    groups = defaultdict(int)
    for register in changed:
        groups[re.sub(r"\\?\[\d+\\?\]", "[]", register)] += 1
    report = {
        "layout_cells": len(layout.cells),
        "synth_cells": len(synth.cells),
        "registers": len(registers),
        "registers_differing_in_structure": len(pending),
        "keys_to_match": len(cone),
        "keys_merged_by_solver": merged,
        "solver_checks": prover.checks,
        "solver_answers": dict(prover.answers),
        "registers_changed": len(changed),
        "registers_undecided": len(undecided),
        "changed_groups": dict(sorted(groups.items())),
        "nets_driven_anew": len(driven),
        "register_inputs_moved": len(rewired),
        "cells_added": len(new_cells) + len(inverters),
        "nets_added": len(new_nets),
    }
    prover.close()
    with open(args.report, "w") as stream:
        json.dump(report, stream, indent=2)
        stream.write("\n")
    print(json.dumps(report, indent=2))
    if undecided:
        print(f"eco_cones: {len(undecided)} registers undecided by the solver, their cones copied whole")


if __name__ == "__main__":
    main()
