import argparse
import os
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser(description="five worst setup and hold paths of each mode and corner, from sign-off's timing reports")
parser.add_argument("timing_dir")
parser.add_argument("--level", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--modes", default="func,shift")
parser.add_argument("--corners", default="SS,TT,FF")
parser.add_argument("--count", type=int, default=5)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(text):
    print(f"worst_paths FAIL {arguments.level}: {text}")
    sys.exit(1)


def shown(path):
    # only the part from the build folder on, never the machine's own folders
    path = os.path.normpath(path)
    if not os.path.isabs(path) and not path.startswith(".."):
        return path
    match = re.search(r"(^|/)(signoff/.*)$", path)
    return "build/" + match.group(2) if match else os.path.basename(path)


NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
ADJUSTMENTS = {
    "clock uncertainty": "uncertainty",
    "inter-clock uncertainty": "uncertainty",
    "clock reconvergence pessimism": "crpr",
    "library setup time": "library",
    "library hold time": "library",
    "output external delay": "output",
}


def split_line(line):
    tokens = line.split()
    numbers = []
    while tokens and NUMBER.match(tokens[0]):
        numbers.append(Decimal(tokens.pop(0)))
    if tokens and tokens[0] in ("^", "v"):
        tokens.pop(0)
    return numbers, " ".join(tokens)


def pin_of(description):
    return re.sub(r"\s+\([^)]*\)$", "", description)


def parse_path(name, lines):
    head = {}
    rows = []
    index = 0
    while index < len(lines) and not lines[index].startswith("Fanout"):
        line = lines[index]
        match = re.match(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$", line.rstrip())
        label = re.match(r"^(Path Group|Path Type): (.+)$", line.rstrip())
        if match:
            head[match.group(1)] = (match.group(2), match.group(3) or "")
        elif label:
            head[label.group(1)] = (label.group(2), "")
        elif re.match(r"^\s+\(.*\)\s*$", line) and "Endpoint" not in head:
            head["Startpoint"] = (head["Startpoint"][0], line.strip()[1:-1])
        elif re.match(r"^\s+\(.*\)\s*$", line):
            head["Endpoint"] = (head["Endpoint"][0], line.strip()[1:-1])
        elif line.strip():
            fail(f"{name}: unexpected line '{line.strip()}'")
        index += 1
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        if key not in head:
            fail(f"{name}: a path without its {key} line")
    for line in lines[index + 1:]:
        if not line.strip() or re.match(r"^-+$", line.strip()):
            rows.append(None)
            continue
        numbers, description = split_line(line)
        if not numbers or not description:
            fail(f"{name}: unreadable line '{line.strip()}' in the path to {head['Endpoint'][0]}")
        rows.append((numbers, description))

    entries = [row for row in rows if row]
    slack_rows = [row for row in entries if row[1] in ("slack (MET)", "slack (VIOLATED)")]
    if len(slack_rows) != 1 or entries[-1] is not slack_rows[0]:
        fail(f"{name}: the path to {head['Endpoint'][0]} ends without its slack line")
    arrival_at = [n for n, row in enumerate(entries) if row[1] == "data arrival time"]
    required_at = [n for n, row in enumerate(entries) if row[1] == "data required time"]
    if len(arrival_at) != 2 or len(required_at) != 2 or not arrival_at[0] < required_at[0]:
        fail(f"{name}: the path to {head['Endpoint'][0]} lacks its arrival or required time")

    arrival_rows = entries[:arrival_at[0]]
    required_rows = entries[arrival_at[0] + 1:required_at[0]]
    arrival = entries[arrival_at[0]][0][-1]
    start, start_note = head["Startpoint"]
    end, end_note = head["Endpoint"]

    # launch: the clock at the start register's pin, or at the input port's external delay
    launch = None
    input_delay = None
    data_start = None
    for number, (numbers, description) in enumerate(arrival_rows):
        if description == "input external delay":
            input_delay = numbers[-2]
            data_start = numbers[-1]
            launch = arrival_rows[number - 1][0][-1] if number > 0 else None
            break
        if pin_of(description).startswith(start + "/"):
            launch = numbers[-1]
            data_start = numbers[-1]
            break
    if data_start is None:
        fail(f"{name}: the path to {end} shows no clock pin of {start} and no input delay")
    for numbers, description in arrival_rows:
        if len(numbers) < 2:
            fail(f"{name}: unreadable line '{description}' in the path to {end}")

    # capture: the clock at the end, before the check's own terms
    terms = {"uncertainty": None, "crpr": None, "library": None, "output": None}
    capture = None
    for number, (numbers, description) in enumerate(required_rows):
        if description in ("max_delay", "min_delay"):
            capture = numbers[-1]
            continue
        if description in ADJUSTMENTS:
            if capture is None:
                if number == 0:
                    fail(f"{name}: the path to {end} has no capture clock before '{description}'")
                capture = required_rows[number - 1][0][-1]
            key = ADJUSTMENTS[description]
            terms[key] = numbers[-2] + (terms[key] or 0) if key == "uncertainty" else numbers[-2]
            continue
        if len(numbers) < 2:
            fail(f"{name}: unreadable line '{description}' in the path to {end}")
        if capture is not None:
            fail(f"{name}: clock line '{description}' after the check's terms in the path to {end}")
    if capture is None:
        fail(f"{name}: the path to {end} has no capture clock")

    return {
        "group": head["Path Group"][0],
        "type": head["Path Type"][0],
        "slack": slack_rows[0][0][-1],
        "start": start,
        "end": end,
        "clocks": f"{clock_of(start_note)}/{clock_of(end_note)}",
        "launch": launch,
        "input": input_delay,
        "data": arrival - data_start,
        "capture": capture,
        "uncertainty": terms["uncertainty"],
        "crpr": terms["crpr"],
        "library": terms["library"],
        "output": terms["output"],
    }


def clock_of(note):
    match = re.search(r"clocked by (\S+)$", note)
    return match.group(1) if match else "-"


def parse_report(path, check):
    name = shown(path)
    if not os.path.isfile(path):
        fail(f"{name} is missing")
    with open(path) as handle:
        text = handle.read()
    if not text.strip():
        fail(f"{name} is empty")
    blocks = re.split(r"\n(?=Startpoint: )", text.strip("\n"))
    if not blocks[0].startswith("Startpoint: "):
        fail(f"{name}: text before the first path")
    paths = [parse_path(name, block.split("\n")) for block in blocks]
    kind = "max" if check == "setup" else "min"
    for path in paths:
        if path["type"] != kind:
            fail(f"{name}: a path of type {path['type']} in a {check} report")
    return sorted(paths, key=lambda path: path["slack"])


COLUMNS = ["slack", "launch", "input", "data", "capture", "uncertainty", "crpr", "library", "output"]


def cell(value):
    return "-" if value is None else f"{value:.4f}"


def table(paths):
    header = ["group", "clocks"] + COLUMNS + ["startpoint", "endpoint"]
    body = [[path["group"], path["clocks"]] + [cell(path[column]) for column in COLUMNS] + [path["start"], path["end"]]
            for path in paths]
    widths = [max(len(row[n]) for row in [header] + body) for n in range(len(header))]
    lines = []
    for row in [header] + body:
        text = "  ".join(value.ljust(widths[n]) if n in (0, 1, len(header) - 2, len(header) - 1) else value.rjust(widths[n])
                         for n, value in enumerate(row))
        lines.append(text.rstrip())
    return lines


modes = arguments.modes.split(",")
corners = arguments.corners.split(",")
if not os.path.isdir(arguments.timing_dir):
    fail(f"{shown(arguments.timing_dir)} is missing")
output = [
    f"generated by scripts/worst_paths.py from the timing reports of sign-off run {arguments.run} "
    f"({shown(arguments.timing_dir)}), {arguments.level}",
    "times in ns as the reports give them, the five worst paths of each report over its path groups, worst first",
    "launch and capture are the clock's arrival at the start and end (at the input delay for an input port), "
    "data runs from there to the endpoint, and the path delay group's capture is its max_delay bound",
]
for mode in modes:
    for corner in corners:
        for check in ("setup", "hold"):
            paths = parse_report(os.path.join(arguments.timing_dir, mode, corner, f"{check}.rpt"), check)
            output += ["", f"{mode} {corner} {check}"] + table(paths[:arguments.count])
with open(arguments.out, "w") as handle:
    handle.write("\n".join(output) + "\n")
print(f"worst_paths {arguments.level}: {len(modes) * len(corners) * 2} reports read, {arguments.out} written")
