#!/usr/bin/env python3

import argparse
import re
import sys
import textwrap

CORNERS = ("slow", "typical", "fast")
SIGNOFF_SOURCE = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
AT_MEAN = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
VARIABLE = re.compile(r"^\s*set\s+(\w+)\s")
DELAY = re.compile(r"^\s*(set_input_delay|set_output_delay)\s")
VALUE = re.compile(r"(-(?:max|min)\s+)(-?[0-9.]+)")


def fail(text):
    print(f"handoff_sdc FAIL {text}")
    sys.exit(1)


def read_session(path):
    facts = {"arrival": {}, "reference": {}, "ports": {}}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "arrival":
                facts["arrival"][fields[1]] = float(fields[2])
            elif fields[0] == "reference":
                facts["reference"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif fields[0] == "ports":
                facts["ports"][fields[1]] = fields[2].split()
            elif len(fields) == 2:
                facts[fields[0]] = fields[1]
    return facts


def port_list(names):
    return "[get_ports {" + " ".join(names) + "}]"


def convert(lines, sessions):
    clocks = {}
    ports = sessions["slow"]["ports"]
    for corner in CORNERS:
        if sessions[corner]["ports"] != ports:
            fail(f"the port lists differ between the slow and the {corner} corner")
    body = []
    statement_at = None
    for number, line in enumerate(lines, 1):
        text = line.rstrip("\n")
        if text.rstrip().endswith("\\"):
            fail(f"line {number} continues on the next line, which this script does not follow")
        if SIGNOFF_SOURCE.match(text):
            statement_at = len(body)
            continue
        found = AT_MEAN.match(text)
        if found:
            clocks[found.group(1)] = found.group(2)
            continue
        if VARIABLE.match(text):
            continue
        referenced = None
        if DELAY.match(text):
            for name, clock in clocks.items():
                if "{*}$" + name in text:
                    text = text.replace("{*}$" + name, "-clock " + clock)
                    referenced = clock
        for name in sorted(set(re.findall(r"\$(\w+)", text)), key=len, reverse=True):
            if name not in ports:
                fail(f"line {number} uses ${name}, which the timer did not resolve to ports")
            text = text.replace("$" + name, port_list(ports[name]))
        if not text.lstrip().startswith("#") and re.search(r"\$|\bsource\b|\blmap\b|at_mean_arrival", text):
            fail(f"line {number} still needs Tcl or the sign-off command: {text}")
        body.append((text, referenced))
    return body, clocks, statement_at


def ports_of(text):
    found = re.search(r"\[get_ports \{?([^\]}]*)\}?\]\s*$", text)
    return found.group(1).split() if found else []


def statement(body, clocks, facts, corner):
    used = sorted({clock for _, clock in body if clock}, key=list(clocks.values()).index)
    if not used:
        return []
    direct = sorted({port for text, clock in body if DELAY.match(text) and not clock for port in ports_of(text)})
    advice = (
        "Port delays count from the clock port. Where the constraints counted a budget from the clock's mean arrival at"
        " the registers, the delay holds the arrival at the register nearest that mean, in this layout at the"
        f" {corner} corner: its late arrival in each -max delay and its early arrival in each -min delay, added to"
        " inputs and taken off outputs, as sign-off times a port from that register. No reconvergence credit is due"
        " on these paths, and sign-off gives none."
        + (f" The delays of {' and '.join([', '.join(direct[:-1]), direct[-1]] if len(direct) > 1 else direct)} count"
           " from the clock port alone." if direct else "")
    )
    lines = ["# " + line for line in textwrap.wrap(advice, 116)]
    lines.append("#   clock      mean   early    late  register")
    for clock in used:
        pin, early, late = facts["reference"][clock]
        mean = facts["arrival"][clock]
        lines.append(f"#   {clock:<8} {mean:6.1f}  {early:6.1f}  {late:6.1f}  {pin}")
    lines += ["", "# the layout's clock tree", "set_propagated_clock [all_clocks]"]
    return lines


def timed(body, references):
    lines = []
    for text, clock in body:
        if clock:
            _, early, late = references[clock]
            sign = -1 if text.lstrip().startswith("set_output_delay") else 1

            def shifted(match):
                arrival = late if match.group(1).strip() == "-max" else early
                return match.group(1) + f"{float(match.group(2)) + sign * arrival:.3f}"

            text, count = VALUE.subn(shifted, text)
            if count != 1:
                fail(f"a port delay has no single -max or -min value: {text}")
        lines.append(text)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--sessions", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"),
                        help="the timer's facts at each corner, from handoff_timing.tcl on the constraints")
    parser.add_argument("--out", nargs=3, required=True, metavar=("SLOW", "TYPICAL", "FAST"),
                        help="the hand-off SDC of each corner")
    args = parser.parse_args()

    sessions = {corner: read_session(path) for corner, path in zip(CORNERS, args.sessions)}
    with open(args.constraints) as stream:
        lines = stream.readlines()
    body, clocks, statement_at = convert(lines, sessions)
    for clock in set(clocks.values()):
        for corner in CORNERS:
            if clock not in sessions[corner]["arrival"] or clock not in sessions[corner]["reference"]:
                fail(f"no mean arrival or reference register of {clock} at the {corner} corner")
    if clocks and statement_at is None:
        fail("the constraints use at_mean_arrival without sourcing its file")

    for corner, out in zip(CORNERS, args.out):
        texts = timed(body, sessions[corner]["reference"])
        if statement_at is not None:
            texts[statement_at:statement_at] = statement(body, clocks, sessions[corner], corner)
        with open(out, "w") as stream:
            stream.write("\n".join(texts).rstrip("\n") + "\n")
        print(f"handoff_sdc pass {out}")


if __name__ == "__main__":
    main()
