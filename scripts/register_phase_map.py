#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(SDF|DFF)")
INSTANCE = re.compile(r"^  (\w+?)(_ASAP7_75t_\w+) (\\\S+ |\S+) \((.*?)\);\n", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
WIRE = re.compile(r"^  wire (\S+);\n", re.M)
NAME = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?")

INVERTER_AREA = 0.04374

# areas of the cells that the step reads or writes, from the kit's Liberty
AREA = {
    "AND2x2": 0.08748, "AND3x1": 0.08748, "OR2x2": 0.08748, "OR3x1": 0.08748,
    "AO21x1": 0.08748, "AO21x2": 0.10206, "AO22x1": 0.13122, "AO22x2": 0.1458, "AO32x1": 0.11664,
    "OA21x2": 0.10206, "OA22x2": 0.1458, "OA211x2": 0.11664, "OA221x2": 0.23328,
    "NAND2x1": 0.08748, "NAND3x1": 0.16038, "NOR2x1": 0.08748, "NOR3x1": 0.16038,
    "OAI21x1": 0.11664, "OAI22x1": 0.1458, "AOI21x1": 0.11664, "AOI22x1": 0.1458,
    "AOI211x1": 0.17496, "AOI221x1": 0.20412,
}

# each cell as its pin groups: a sum of products (and-or) or a product of sums (or-and)
SHAPES = {
    "AND2x2": ("sop", [["A", "B"]]),
    "AND3x1": ("sop", [["A", "B", "C"]]),
    "OR2x2": ("sop", [["A"], ["B"]]),
    "OR3x1": ("sop", [["A"], ["B"], ["C"]]),
    "AO21x1": ("sop", [["A1", "A2"], ["B"]]),
    "AO21x2": ("sop", [["A1", "A2"], ["B"]]),
    "AO22x1": ("sop", [["A1", "A2"], ["B1", "B2"]]),
    "AO22x2": ("sop", [["A1", "A2"], ["B1", "B2"]]),
    "AO32x1": ("sop", [["A1", "A2", "A3"], ["B1", "B2"]]),
    "OA21x2": ("pos", [["A1", "A2"], ["B"]]),
    "OA22x2": ("pos", [["A1", "A2"], ["B1", "B2"]]),
    "OA211x2": ("pos", [["A1", "A2"], ["B"], ["C"]]),
    "OA221x2": ("pos", [["A1", "A2"], ["B1", "B2"], ["C"]]),
}

# the inverting cell that takes the complemented inputs: an and-or becomes an or-and-invert, and the reverse
DUALS = {
    ("sop", (1, 1)): ("NAND2x1", [["A"], ["B"]]),
    ("sop", (1, 1, 1)): ("NAND3x1", [["A"], ["B"], ["C"]]),
    ("sop", (2,)): ("NOR2x1", [["A", "B"]]),
    ("sop", (3,)): ("NOR3x1", [["A", "B", "C"]]),
    ("sop", (2, 1)): ("OAI21x1", [["A1", "A2"], ["B"]]),
    ("sop", (2, 2)): ("OAI22x1", [["A1", "A2"], ["B1", "B2"]]),
    ("pos", (1, 1)): ("NOR2x1", [["A"], ["B"]]),
    ("pos", (2,)): ("NAND2x1", [["A", "B"]]),
    ("pos", (2, 1)): ("AOI21x1", [["A1", "A2"], ["B"]]),
    ("pos", (2, 2)): ("AOI22x1", [["A1", "A2"], ["B1", "B2"]]),
    ("pos", (2, 1, 1)): ("AOI211x1", [["A1", "A2"], ["B"], ["C"]]),
    ("pos", (2, 2, 1)): ("AOI221x1", [["A1", "A2"], ["B1", "B2"], ["C"]]),
}


class Cell:
    def __init__(self, match):
        self.kind = match.group(1)
        self.suffix = match.group(2)
        self.name = match.group(3).rstrip()
        self.pins = {pin: net for pin, net in CONNECTION.findall(match.group(4)) if net}
        self.span = match.span()
        self.removed = False
        self.rewritten = None

    def is_inverter(self):
        return self.kind.startswith("INVx")

    def output(self):
        return next(net for pin, net in self.pins.items() if pin in OUTPUT_PINS)

    def text(self):
        pins = ",\n".join("    .%s(%s)" % item for item in self.pins.items())
        name = self.name + " " if self.name.startswith("\\") else self.name
        return "  %s%s %s (\n%s\n  );\n" % (self.kind, self.suffix, name, pins)


def groups_of(cell):
    # nets of each group, with repeated nets inside a group counted once
    style, groups = SHAPES[cell.kind]
    nets = []
    for group in groups:
        members = []
        for pin in group:
            net = cell.pins.get(pin)
            if net is None:
                return None, None
            if net not in members:
                members.append(net)
        nets.append(members)
    return style, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    options = parser.parse_args()

    with open(options.netlist) as source:
        text = source.read()
    cells = [Cell(match) for match in INSTANCE.finditer(text)]
    if not cells:
        sys.exit("register_phase_map FAIL no cells in %s" % options.netlist)
    ports = set()
    for line in re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\S+);", text, re.M):
        ports.add(line)

    driver = {}
    readers = {}
    for cell in cells:
        for pin, net in cell.pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = cell
            else:
                readers.setdefault(net, []).append(cell)

    # nets that a block instance or an assignment reads are kept as they are, like ports
    pieces = []
    position = 0
    for cell in cells:
        pieces.append(text[position:cell.span[0]])
        position = cell.span[1]
    pieces.append(text[position:])
    outside = "".join(pieces)
    for body in re.findall(r"^  \S+ (?:\\\S+ |\S+) \((.*?)\);\n", outside, re.S | re.M):
        ports.update(NAME.findall(body))
    for body in re.findall(r"^\s*assign\s+(.*?);", text, re.S | re.M):
        ports.update(NAME.findall(body))

    def is_port(net):
        return net in ports or net.split("[")[0] in ports

    # an inverter whose complement another cell may take; it then has to stay
    pinned = set()
    removed = set()

    def complement(net):
        source = driver.get(net)
        if source is not None and source.is_inverter() and not source.removed:
            return source.pins["A"], None
        for reader in readers.get(net, []):
            if reader.is_inverter() and not reader.removed and reader.name not in removed:
                return reader.pins["Y"], reader
        return None, None

    def dual_of(cell, dropping):
        if cell.kind not in SHAPES:
            return None
        style, groups = groups_of(cell)
        if groups is None:
            return None
        groups = sorted(groups, key=len, reverse=True)
        target = DUALS.get((style, tuple(len(group) for group in groups)))
        if target is None:
            return None
        kind, pin_groups = target
        pins = {}
        keepers = []
        for group, pin_group in zip(groups, pin_groups):
            for net, pin in zip(group, pin_group):
                if net == dropping.pins["Y"]:
                    pins[pin] = dropping.pins["A"]
                    continue
                other, keeper = complement(net)
                if other is None or keeper is dropping:
                    return None
                pins[pin] = other
                if keeper is not None:
                    keepers.append(keeper)
        pins["Y"] = cell.output()
        return kind, pins, keepers

    folded = 0
    rewritten = 0
    area_change = 0.0
    registers = [cell for cell in cells if REGISTER.match(cell.kind)]
    for register in registers:
        for inverter in list(readers.get(register.pins.get("QN"), [])):
            if not inverter.is_inverter() or inverter.removed or inverter in pinned:
                continue
            out = inverter.pins["Y"]
            if is_port(out):
                continue
            loads = list(dict.fromkeys(readers.get(out, [])))
            plans = []
            for load in loads:
                plan = dual_of(load, inverter) if load.rewritten is None else None
                if plan is None:
                    break
                plans.append((load, plan))
            if len(plans) != len(loads) or not plans:
                continue
            change = sum(AREA[plan[0]] - AREA[load.kind] for load, plan in plans) - INVERTER_AREA
            if change > 0:
                continue
            for load, (kind, pins, keepers) in plans:
                for net in set(load.pins.values()):
                    readers[net] = [reader for reader in readers.get(net, []) if reader is not load]
                load.kind = kind
                load.pins = pins
                load.rewritten = True
                for pin, net in pins.items():
                    if pin not in OUTPUT_PINS:
                        readers.setdefault(net, []).append(load)
                pinned.update(keepers)
                rewritten += 1
            readers[register.pins["QN"]] = [reader for reader in readers[register.pins["QN"]] if reader is not inverter]
            inverter.removed = True
            removed.add(inverter.name)
            folded += 1
            area_change += change

    # inverters whose every reader now takes the other phase
    for cell in cells:
        if cell.is_inverter() and not cell.removed and not readers.get(cell.pins["Y"]) and not is_port(cell.pins["Y"]):
            source = cell.pins["A"]
            if cell in readers.get(source, []):
                readers[source].remove(cell)
            cell.removed = True
            folded += 1
            area_change -= INVERTER_AREA

    dead_nets = {cell.pins["Y"] for cell in cells if cell.removed}
    pieces = []
    position = 0
    for cell in cells:
        start, end = cell.span
        pieces.append(text[position:start])
        if not cell.removed:
            pieces.append(cell.text() if cell.rewritten else text[start:end])
        position = end
    pieces.append(text[position:])
    result = "".join(pieces)
    result = WIRE.sub(lambda match: "" if match.group(1) in dead_nets else match.group(0), result)

    with open(options.output, "w") as target:
        target.write(result)
    print("register_phase_map: %d inverters at register outputs folded into %d cells, area %+.3f um2"
          % (folded, rewritten, area_change))


if __name__ == "__main__":
    main()
