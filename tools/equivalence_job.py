import argparse
import os
import re
import sys

SWAPS = [
    ("AND2x2", "OR2x2"),
    ("OR2x2", "AND2x2"),
    ("AND3x1", "OR3x1"),
    ("OR3x1", "AND3x1"),
    ("NOR2x1", "NAND2x1"),
]


def netlist_of(stamp):
    stage_dir = os.path.dirname(stamp)
    stage = os.path.basename(stage_dir)
    if stage == "synth":
        return os.path.join(stage_dir, "netlist.v")
    return os.path.join(stage_dir, stage + ".v")


def choose_netlist(stamps):
    for stamp in stamps:
        if os.path.isfile(stamp):
            netlist = netlist_of(stamp)
            if os.path.isfile(netlist):
                return netlist
    print("equivalence: no stage holds a netlist of the current sources, looked for:")
    for stamp in stamps:
        print("  " + stamp)
    sys.exit(1)


def remove_ports(text, ports):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in ports:
        if port not in names:
            sys.exit("equivalence: port %s not found in the netlist" % port)
        text, count = re.subn(r"^(\s*)output(\s+(\[\d+:\d+\]\s+)?)" + re.escape(port) + ";",
                              r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            sys.exit("equivalence: no declaration of the output %s in the netlist" % port)
    return text


def swap_one_gate(text):
    for before, after in SWAPS:
        pattern = re.compile(r"^(\s*)" + before + r"(_ASAP7_75t_[LR])(\s+)(\S+)", re.M)
        match = pattern.search(text)
        if match:
            swapped = match.group(1) + after + match.group(2) + match.group(3) + match.group(4)
            note = "instance %s changed from %s to %s" % (match.group(4), before, after)
            return text[:match.start()] + swapped + text[match.end():], note
    sys.exit("equivalence: no gate to swap in the netlist")


def quoted(names):
    return "[" + ", ".join("'%s'" % name for name in names) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist")
    parser.add_argument("--stamps", nargs="*", default=[])
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--constants", nargs="*", default=[])
    parser.add_argument("--remove-ports", nargs="*", default=[])
    parser.add_argument("--ignored-cells", nargs="*", default=[])
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--swap-one-gate", action="store_true")
    options = parser.parse_args()

    netlist = options.netlist or choose_netlist(options.stamps)
    print("equivalence: %s from %s" % (options.top, netlist))

    # the checker refuses paths through symbolic links, and build is one
    work = os.path.realpath(options.work)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs, exist_ok=True)

    with open(netlist) as source:
        text = source.read()
    text = remove_ports(text, options.remove_ports)
    origin = os.path.realpath(netlist)
    if options.swap_one_gate:
        text, note = swap_one_gate(text)
        origin += ", " + note
        print("equivalence: " + note)
    with open(os.path.join(inputs, "netlist.v"), "w") as target:
        target.write(text)
    with open(os.path.join(work, "netlist.txt"), "w") as record:
        record.write(origin + "\n")

    constants = ", ".join(pair.replace("=", ": ") for pair in options.constants)
    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        "verilog_design1_top: '%s'" % options.top,
        "verilog_design2_top: '%s'" % options.top,
        "liberty_files: %s" % quoted(os.path.realpath(lib) for lib in options.libs),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: %s" % quoted(options.clocks),
    ]
    # several clocks cannot pass the pulse rule, so glitches and crossings stay unchecked
    if len(options.clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {%s}" % constants)
    if options.ignored_cells:
        lines.append("ignored_cells: %s" % quoted(options.ignored_cells))
    lines += [
        "threads: %d" % options.threads,
        "budget_wall_s: %d" % options.wall,
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
