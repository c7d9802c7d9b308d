import argparse
import glob
import gzip
import itertools
import os
import re
import sys

parser = argparse.ArgumentParser(description="synthesized cells of each unit, from the flat netlists of both levels")
parser.add_argument("build_dir", nargs="?", default="build")
parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
parser.add_argument("--tile-netlist")
parser.add_argument("--cluster-netlist")
parser.add_argument("--levels", default="ssm_tile,ssm_cluster")
arguments = parser.parse_args()


def fail(text):
    print(f"unit_breakdown FAIL {text}")
    sys.exit(1)


# units by the names that the flat netlist keeps: registers and instantiated cells carry their
# hierarchy as a dotted prefix, the synthesized logic between them is anonymous
LANE_PREFIX = r"lane_slice\[\d+\]\.u_lane\."
LANE_STAGES = {
    "update terms": r"loop1_(rotation|input|shift|kill|negate|units|flip|exponent_max|nan|infinite|infinite_sign)\[",
    "six-term align": r"loop2_(sum|carry)\[",
    "sum carry": r"loop3_(magnitude|leading_zeros|zero|sign)\[",
    "sum round": r"loop4_state\[",
    "output terms": r"sum1_(partial|product|shift|kill|negate|unit|flip|exponent_max|nan|infinite|infinite_sign)\b",
    "output align": r"sum2_(sum|carry)\[",
    "output carry": r"sum3_(magnitude|leading_zeros|zero|sign)\b",
    "partial-sum bank": r"partial_bank\[",
}

# Logic whose every source register is read by one sub-unit alone belongs to that sub-unit.
# This places the rounding that feeds the egress queue in the lane, and the bank's read
# multiplexer in the bank, where their destinations alone would not.
LANE_CONSUMERS = {
    "six-term align": r"loop1_(rotation|input|shift|kill|negate|units)\[",
    "sum carry": r"loop2_(sum|carry|flip)\b",
    "sum round": r"loop3_(magnitude|leading_zeros|zero|sign|exponent_base|nan|infinite|infinite_sign)\b",
    "output align": r"sum1_(partial|product|shift|kill|negate|unit)\b",
    "output carry": r"sum2_(sum|carry|flip)\b",
    "output round": r"sum3_(magnitude|leading_zeros|zero|sign|exponent_base|nan|infinite|infinite_sign)\b",
    "partial-sum bank": r"(partial_bank\[|loop4_(token|column|first_pair)\b)",
}

LANE_ROWS = ["update terms", "six-term align", "sum carry", "sum round", "output terms", "output align",
             "output carry", "output round", "partial-sum bank", "lane pipeline and control"]

LEVELS = {
    "ssm_tile": {
        "rows": [f"lane: {row}" for row in LANE_ROWS] + ["ingress", "pair buffer", "column banks", "sequencer",
                                                          "egress", "collection", "tile top"],
        "named": [(f"lane: {row}", LANE_PREFIX + pattern) for row, pattern in LANE_STAGES.items()]
        + [("lane: lane pipeline and control", r"lane_slice\[\d+\]\."),
           ("ingress", r"u_ingress\."),
           ("pair buffer", r"u_pair_buffer\."),
           ("column banks", r"u_column_banks\."),
           ("sequencer", r"u_sequencer\."),
           ("egress", r"u_egress\."),
           ("collection", r"u_collection\.")],
        "consumers": [(f"lane: {row}", LANE_PREFIX + pattern) for row, pattern in LANE_CONSUMERS.items()],
    },
    "ssm_cluster": {
        "rows": ["state in stage", "state out stage", "operand distributor", "output pipeline", "AXI registers",
                 "status registers", "clocks and resets", "top"],
        "named": [("state in stage", r"u_state_in\."),
                  ("state out stage", r"u_state_out\."),
                  ("operand distributor", r"u_distributor\."),
                  ("output pipeline", r"u_output\."),
                  ("AXI registers", r"u_axi\."),
                  ("status registers", r"u_status\."),
                  ("clocks and resets", r"(u_core_clock_mux|u_axi_clock_mux|u_core_reset_sync|u_axi_reset_sync)\.|tile_rst_n\[|tile_clock_gate_enable\b")],
        "consumers": [],
    },
}
GLUE = "glue"
BLOCKS = "hardened tiles"


# kit cells at the slow corner, every threshold voltage
def read_liberty(platform_dir):
    cells = {}
    files = sorted(glob.glob(os.path.join(platform_dir, "lib", "NLDM", "asap7sc7p5t_*_SS_nldm_*.lib*")))
    if not files:
        fail(f"no Liberty under {platform_dir}/lib/NLDM")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = cells.setdefault(found.group(1), {"pins": {}, "functions": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and pin:
                    cell["pins"][pin] = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if found and pin:
                    cell["functions"][pin] = found.group(1)
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    cell["sequential"] = True
    return cells


def evaluator(function, inputs):
    text = function.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    text = re.sub(r"\b1\b", "True", re.sub(r"\b0\b", "False", text))
    code = compile(text, function, "eval")
    return lambda values: bool(eval(code, {}, dict(zip(inputs, values))))


# A cell can hold a register when some setting of its other inputs makes its output follow the
# fed-back input (or its complement), and another setting makes the output independent of it.
hold_cache = {}


def can_hold(cell_type, cell, pin):
    key = (cell_type, pin)
    if key in hold_cache:
        return hold_cache[key]
    outputs = [name for name, direction in cell["pins"].items() if direction == "output" and name in cell["functions"]]
    inputs = [name for name, direction in cell["pins"].items() if direction == "input"]
    result = False
    if len(outputs) == 1 and pin in inputs and len(inputs) <= 10:
        function = evaluator(cell["functions"][outputs[0]], inputs)
        others = [name for name in inputs if name != pin]
        follows = False
        independent = False
        for setting in itertools.product([False, True], repeat=len(others)):
            values = dict(zip(others, setting))
            low = function([values.get(name, False) if name != pin else False for name in inputs])
            high = function([values.get(name, False) if name != pin else True for name in inputs])
            if low != high:
                follows = True
            else:
                independent = True
        result = follows and independent
    hold_cache[key] = result
    return result


def is_inverter(cell):
    return cell is not None and list(cell["functions"].values()) == ["!A"]


def is_buffer(cell):
    return cell is not None and list(cell["functions"].values()) == ["A"]


# flat netlist: one module, named connections, concatenations and constants
def split_connection(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text.strip("{} ").split(",") if part.strip()]
    return [text] if text else []


def read_netlist(path, module):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    found = re.search(r"^module\s+" + module + r"\s*\((.*?)^endmodule", text, re.M | re.S)
    if not found:
        fail(f"{path} has no module {module}")
    body = found.group(1)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width.strip("[]").split(":"))
                for index in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    aliases = {}
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        aliases[left] = right
    statements = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S)
    instances = []
    for cell_type, name, connections in statements:
        if cell_type in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            pins[pin] = [aliases.get(part, part) for part in split_connection(net)]
        if not pins:
            fail(f"cell {name} of type {cell_type} has no named connections")
        instances.append((cell_type, name.lstrip("\\"), pins))
    # every statement that opens an instance, counted apart from the parser above
    opened = len(re.findall(r"^\s*(?!input\b|output\b|inout\b|wire\b|assign\b|module\b)[A-Za-z_][\w$]*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(",
                            body, re.M))
    return ports, instances, opened


def block_ports(path, module):
    ports, _, _ = read_netlist(path, module)
    directions = {}
    for name, direction in ports.items():
        directions[re.sub(r"\[\d+\]$", "", name)] = direction
    return directions


def analyse(level, netlist, liberty, blocks):
    config = LEVELS[level]
    ports, instances, opened = read_netlist(netlist, level)
    if opened != len(instances):
        fail(f"{level}: {opened} instance statements in {netlist}, {len(instances)} read")

    rows = config["rows"]
    row_index = {row: index for index, row in enumerate(rows + [GLUE, BLOCKS])}
    named = [(row, re.compile(pattern)) for row, pattern in config["named"]]
    consumers = [(row, re.compile(pattern)) for row, pattern in config["consumers"]]

    # pins by direction, from the kit's Liberty or a hardened block's ports
    kinds = []
    drivers = {}
    sinks = {}
    for number, (cell_type, name, pins) in enumerate(instances):
        if cell_type in liberty:
            cell = liberty[cell_type]
            kind = "sequential" if cell["sequential"] else "logic"
            directions = cell["pins"]
        elif cell_type in blocks:
            cell = None
            kind = "block"
            directions = blocks[cell_type]
        else:
            fail(f"{level}: cell {name} is of type {cell_type}, which neither the kit nor a hardened block defines")
        kinds.append(kind)
        for pin, nets in pins.items():
            direction = directions.get(pin)
            if direction is None:
                fail(f"{level}: {cell_type} has no pin {pin} (cell {name})")
            for net in nets:
                if re.match(r"\d+'[bh]", net):
                    continue
                if direction == "output":
                    if net in drivers:
                        fail(f"{level}: net {net} has two drivers")
                    drivers[net] = (number, pin)
                else:
                    sinks.setdefault(net, []).append((number, pin))

    def row_of_name(name):
        for row, pattern in named:
            if pattern.match(name):
                return row
        return None

    registers = [number for number, kind in enumerate(kinds) if kind == "sequential"]
    flops = [number for number in registers if "QN" in instances[number][2] or "Q" in instances[number][2]]
    assigned = [None] * len(instances)
    for number in registers:
        assigned[number] = row_of_name(instances[number][1]) or config["rows"][-1]
    for number, kind in enumerate(kinds):
        if kind == "block":
            assigned[number] = BLOCKS
        elif assigned[number] is None and not re.fullmatch(r"_\d+_", instances[number][1]):
            assigned[number] = row_of_name(instances[number][1]) or config["rows"][-1]

    def cell_of(number):
        return liberty.get(instances[number][0])

    def single(nets):
        return nets[0] if len(nets) == 1 else None

    def output_net(number):
        for pin, nets in instances[number][2].items():
            if liberty[instances[number][0]]["pins"].get(pin) == "output" and nets:
                return nets[0]
        return None

    # back through inverters and buffers from a net, with the cells passed
    def upstream(net):
        passed = []
        while net in drivers:
            number, _ = drivers[net]
            if kinds[number] != "logic" or not (is_inverter(cell_of(number)) or is_buffer(cell_of(number))):
                return net, passed, number
            passed.append(number)
            net = single(instances[number][2].get("A", []))
        return net, passed, None

    # register pins: hold multiplexers, and inverters at QN and D
    enable = set()
    hold_cells = {}
    inverter_q = {}
    inverter_d = {}
    for number in flops:
        pins = instances[number][2]
        output = single(pins.get("QN", pins.get("Q", [])))
        data = single(pins.get("D", []))
        for sink, _ in sinks.get(output, []):
            if kinds[sink] == "logic" and is_inverter(cell_of(sink)):
                inverter_q.setdefault(sink, number)
        if data is None:
            continue
        _, passed, source = upstream(data)
        for cell in passed:
            if is_inverter(cell_of(cell)):
                inverter_d.setdefault(cell, number)
        if source is None or kinds[source] != "logic":
            continue
        source_type = instances[source][0]
        for pin, nets in instances[source][2].items():
            if liberty[source_type]["pins"].get(pin) != "input" or len(nets) != 1:
                continue
            origin, _, origin_cell = upstream(nets[0])
            if origin == output and can_hold(source_type, liberty[source_type], pin):
                enable.add(number)
                hold_cells.setdefault(source, number)
                break

    pin_class = {}
    for table, label in ((hold_cells, "hold"), (inverter_q, "inverter_q"), (inverter_d, "inverter_d")):
        for cell, register in table.items():
            if cell not in pin_class and assigned[cell] is None:
                pin_class[cell] = label
                assigned[cell] = assigned[register]

    # sources and destinations of the anonymous logic, as sets of units
    bits = {row: 1 << index for row, index in row_index.items()}
    consumer_bits = {}
    for number in registers:
        for row, pattern in consumers:
            if pattern.match(instances[number][1]):
                consumer_bits[number] = bits[row]
                break

    def fanout(number):
        result = []
        for pin, nets in instances[number][2].items():
            if liberty[instances[number][0]]["pins"].get(pin) == "output":
                for net in nets:
                    result.extend(sink for sink, _ in sinks.get(net, []))
        return result

    def fanin(number):
        result = []
        for pin, nets in instances[number][2].items():
            if liberty[instances[number][0]]["pins"].get(pin) == "input":
                for net in nets:
                    if net in drivers:
                        result.append(drivers[net][0])
        return result

    def cone(edges, boundary_bits):
        memo = {}
        for start in range(len(instances)):
            if kinds[start] != "logic" or start in memo:
                continue
            stack = [(start, False)]
            visiting = set()
            while stack:
                number, expanded = stack.pop()
                if number in memo or (not expanded and number in visiting):
                    continue
                if not expanded:
                    visiting.add(number)
                    stack.append((number, True))
                    for other in edges(number):
                        if kinds[other] == "logic" and other not in memo and other not in visiting:
                            stack.append((other, False))
                    continue
                mask = 0
                for other in edges(number):
                    if kinds[other] == "logic":
                        mask |= memo.get(other, 0)
                    else:
                        mask |= boundary_bits(other)
                memo[number] = mask
        return memo

    destination = cone(fanout, lambda other: bits[assigned[other]] if kinds[other] == "sequential" else 0)
    source = cone(fanin, lambda other: bits[assigned[other]] if kinds[other] == "sequential" else 0)
    consumed = cone(fanin, lambda other: consumer_bits.get(other, -1) if kinds[other] == "sequential" else -1)

    rule_counts = {"named": 0, "register pin": 0, "reader": 0, "destination": 0, "source": 0, GLUE: 0}
    names = {index: row for row, index in row_index.items()}
    for number, kind in enumerate(kinds):
        if kind != "logic":
            continue
        if number in pin_class:
            rule_counts["register pin"] += 1
            continue
        if assigned[number] is not None:
            rule_counts["named"] += 1
            continue
        reader = consumed.get(number, -1)
        if reader > 0 and reader & (reader - 1) == 0:
            assigned[number] = names[reader.bit_length() - 1]
            rule_counts["reader"] += 1
            continue
        # logic that reaches registers of several units is shared, and stays glue
        mask = destination.get(number, 0)
        rule = "destination"
        if not mask:
            mask = source.get(number, 0)
            rule = "source"
        if mask and mask & (mask - 1) == 0:
            assigned[number] = names[mask.bit_length() - 1]
            rule_counts[rule] += 1
        else:
            assigned[number] = GLUE
            rule_counts[GLUE] += 1

    # table
    table = {row: {"cells": 0, "registers": 0, "enable": 0, "hold": 0, "inverter_q": 0, "inverter_d": 0}
             for row in rows + [GLUE, BLOCKS]}
    for number, row in enumerate(assigned):
        if row is None:
            fail(f"{level}: cell {instances[number][1]} was given no unit")
        table[row]["cells"] += 1
    for number in flops:
        table[assigned[number]]["registers"] += 1
        if number in enable:
            table[assigned[number]]["enable"] += 1
    for cell, label in pin_class.items():
        table[assigned[cell]][label] += 1

    total = sum(entry["cells"] for entry in table.values())
    if total != len(instances):
        fail(f"{level}: units hold {total} cells, the netlist {len(instances)}")

    tagged = {number for number in flops if re.search(r"\$_S?DFFE_", instances[number][1])}
    return {"table": table, "rows": rows + [GLUE], "instances": len(instances),
            "blocks": table[BLOCKS]["cells"], "flops": len(flops), "enable": len(enable),
            "tagged": len(tagged), "agreed": len(tagged & enable), "rules": rule_counts,
            "inverted": len(set(inverter_q.values())),
            "inverters": sum(1 for number, kind in enumerate(kinds)
                             if kind == "logic" and is_inverter(cell_of(number)))}


def print_table(level, result):
    columns = ["Unit", "Cells", "Registers", "Enable registers", "Hold multiplexers", "Inverters at QN",
               "Inverters at D", "Other logic"]
    lines = []
    totals = [0] * 7
    for row in result["rows"]:
        entry = result["table"][row]
        other = entry["cells"] - entry["registers"] - entry["hold"] - entry["inverter_q"] - entry["inverter_d"]
        values = [entry["cells"], entry["registers"], entry["enable"], entry["hold"], entry["inverter_q"],
                  entry["inverter_d"], other]
        totals = [total + value for total, value in zip(totals, values)]
        lines.append([row] + [f"{value:,}" for value in values])
    lines.append(["total synthesized"] + [f"{value:,}" for value in totals])
    widths = [max(len(columns[index]), *(len(line[index]) for line in lines)) for index in range(len(columns))]
    rule = "  ".join("=" * width for width in widths)
    print(f"{level}")
    print()
    print(rule)
    print("  ".join(column.ljust(widths[0]) if index == 0 else column.rjust(widths[index])
                    for index, column in enumerate(columns)))
    print(rule)
    for line in lines:
        print("  ".join(value.ljust(widths[0]) if index == 0 else value.rjust(widths[index])
                        for index, value in enumerate(line)))
    print(rule)
    print()
    rules = ", ".join(f"{name} {count:,}" for name, count in result["rules"].items())
    print(f"{level}: {result['instances']:,} instances, of which {result['blocks']} hardened blocks; "
          f"{result['flops']:,} registers, {result['enable']:,} enable registers "
          f"({result['tagged']:,} named as enable registers by synthesis, {result['agreed']:,} of them found); "
          f"{result['inverted']:,} registers whose QN drives an inverter; {result['inverters']:,} inverters in all")
    print(f"{level}: logic cells placed by rule: {rules}")
    print()


liberty = read_liberty(arguments.platform_dir)
levels = [level for level in arguments.levels.split(",") if level]
netlists = {"ssm_tile": arguments.tile_netlist or os.path.join(arguments.build_dir, "ssm_tile", "synth", "netlist.v"),
            "ssm_cluster": arguments.cluster_netlist or os.path.join(arguments.build_dir, "ssm_cluster", "synth", "netlist.v")}
for level in levels:
    if level not in LEVELS:
        fail(f"no units are defined for {level}")
    blocks = {}
    if level == "ssm_cluster":
        blocks["ssm_tile"] = block_ports(netlists["ssm_tile"], "ssm_tile")
    result = analyse(level, netlists[level], liberty, blocks)
    print_table(level, result)
print("unit_breakdown pass")
