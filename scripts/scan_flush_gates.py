import os
import re
import subprocess
import sys

KIT_MODEL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
FLAVORS = ["R", "L", "SL"]
PHYSICAL_ONLY = re.compile(r"^\s*(FILLER\w*|DECAP\w*|TAPCELL\w*)_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$")

SIMULATION_SECONDS = 900

# a check that ran and found a fault exits with 1, and one that could not run with 2
FAULT = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


def repository():
    return os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def require_file(path, what):
    if not os.path.isfile(path):
        raise CannotRun(f"no {what}: {path}")
    return path


def cell_models(work, platform):
    kit = os.path.join(platform, "verilog", "stdcell")
    text = []
    for name in KIT_MODEL_FILES:
        with open(require_file(os.path.join(kit, name), "cell model")) as handle:
            text.append(handle.read())
    rvt = "\n".join(text)

    # the kit has models of the RVT cells only, and the other flavors share their function
    models = []
    for flavor in FLAVORS:
        models.append(rvt.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavor} ").replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavor}("))
    path = os.path.join(work, "cells.v")
    with open(path, "w") as handle:
        handle.write("\n".join(models))

    outputs = {}
    for module, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", "\n".join(models), re.M | re.S):
        ports = set()
        for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
            ports.update(port.strip() for port in declaration.split(","))
        outputs[module] = ports
    return path, outputs


def instance_span(text, name):
    match = re.search(r"^[ \t]*\w+[ \t]+\\?" + re.escape(name) + r"\s*\(", text, re.M)
    if not match:
        raise CannotRun(f"the recipe names {name}, which the netlist lacks")
    return match.start(), text.index(";", match.end())


def pin_span(text, name, pin):
    start, end = instance_span(text, name)
    match = re.compile(r"\." + re.escape(pin) + r"\s*\(([^)]*)\)").search(text, start, end)
    if not match:
        raise CannotRun(f"{name} has no pin {pin}")
    return match.start(1), match.end(1)


def set_pin(text, name, pin, net):
    start, end = pin_span(text, name, pin)
    return text[:start] + net + text[end:]


def get_pin(text, name, pin):
    start, end = pin_span(text, name, pin)
    return text[start:end]


# a recipe edits pins by instance name, so it outlives the net names of one layout run
def apply_recipe(source, recipe, destination):
    with open(source) as handle:
        text = handle.read()
    with open(recipe) as handle:
        lines = [line.split("#")[0].split() for line in handle]
    for words in [words for words in lines if words]:
        if words[0] == "open" and len(words) == 3:
            text = set_pin(text, words[1], words[2], "")
        elif words[0] == "exchange" and len(words) == 4:
            first = get_pin(text, words[1], words[2])
            second = get_pin(text, words[3], words[2])
            text = set_pin(text, words[1], words[2], second)
            text = set_pin(text, words[3], words[2], first)
        elif words[0] == "connect" and len(words) == 5:
            text = set_pin(text, words[1], words[2], get_pin(text, words[3], words[4]))
        else:
            raise CannotRun(f"cannot read the recipe line: {' '.join(words)}")
    with open(destination, "w") as handle:
        handle.write(text)


def simulation_netlist(source, destination, recipe=None):
    require_file(source, "netlist")
    if recipe:
        require_file(recipe, "recipe")
        edited = destination + ".edited"
        apply_recipe(source, recipe, edited)
        source = edited
    with open(source) as reader, open(destination, "w") as writer:
        for line in reader:
            if not PHYSICAL_ONLY.match(line):
                writer.write(line)
    if recipe:
        os.remove(source)


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        modules[match.group(1)] = parse_module(match.group(1), match.group(3))
    if not modules:
        raise CannotRun(f"no module in {path}")
    return modules


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for character in body:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
            continue
        if character == ";":
            statements.append("".join(current).strip())
            current = []
            continue
        current.append(character)
    return [statement for statement in statements if statement]


def normal_net(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.aliases = []


def parse_module(name, body):
    module = Module(name)
    instance_pattern = re.compile(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", re.S)
    for statement in split_statements(body):
        words = statement.split(None, 1)
        keyword = words[0]
        if keyword in ("input", "output", "inout"):
            declaration = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            width = 1
            if declaration.group(2) is not None:
                width = abs(int(declaration.group(2)) - int(declaration.group(3))) + 1
            for port in declaration.group(4).split(","):
                module.ports[port.strip()] = (keyword, width)
            continue
        if keyword in ("wire", "supply0", "supply1", "tri"):
            continue
        if keyword == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            module.aliases.append((normal_net(left), normal_net(right)))
            continue
        match = instance_pattern.match(statement)
        if not match:
            raise CannotRun(f"cannot read a statement of {name}: {statement[:80]}")
        pins = {}
        for pin, connection in pin_connections(match.group(3)):
            pins[pin] = connection
        module.instances.append(Instance(match.group(1), normal_net(match.group(2)), pins))
    return module


def pin_connections(text):
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return
        open_paren = text.find("(", start)
        pin = text[start + 1:open_paren].strip()
        depth = 0
        end = open_paren
        while True:
            character = text[end]
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        yield pin, text[open_paren + 1:end]
        position = end + 1


def simulate(top, files, work, log_name):
    command = os.environ.get("GATE_SIMULATOR", "")
    if not command:
        raise CannotRun("GATE_SIMULATOR is not set, which names the command that runs a gate-level bench (COMMAND TOP FILE_LIST)")
    file_list = os.path.join(work, f"{log_name}.f")
    with open(file_list, "w") as handle:
        for path in files:
            handle.write(os.path.abspath(path) + "\n")
    log = os.path.join(work, f"{log_name}.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command.split() + [top, file_list], stdout=handle, stderr=subprocess.STDOUT, timeout=SIMULATION_SECONDS)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"the simulation ran past {SIMULATION_SECONDS} s, see {log}")
    with open(log) as handle:
        output = handle.read()
    return result.returncode, output, log


def run(main):
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"FAIL  cannot run: {error}")
        sys.exit(CANNOT_RUN)
    except Exception as error:
        print(f"FAIL  cannot run: {type(error).__name__}: {error}")
        sys.exit(CANNOT_RUN)
