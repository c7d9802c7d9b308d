#!/usr/bin/env python3
"""The RTL's switching activity over a window of a simulation, as a SAIF in the names of a layout."""

import argparse
import re
import sys

import numpy


def fail(text):
    print(f"activity_saif FAIL {text}")
    sys.exit(1)


def def_names(path, macros):
    registers = []
    ports = []
    instances = {}
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("END "):
                section = None
            elif section and line.lstrip().startswith("- "):
                fields = line.split()
                if section == "components":
                    name, master = fields[1], fields[2]
                    if master in macros:
                        instances[name] = master
                    elif "$" in name:
                        registers.append(name)
                else:
                    ports.append(fields[1])
    return registers, ports, instances


def unescape(name):
    return name.replace("\\", "")


def split_bit(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def window(path, start, end):
    figures = {}
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE":
                figures[fields[1]] = fields[2]
    for name in (start, end):
        if name not in figures:
            fail(f"{path} prints no FIGURE {name}")
    return float(figures[start]), float(figures[end])


class Signal:
    def __init__(self, width, msb, lsb):
        self.width = width
        self.msb = msb
        self.lsb = lsb
        self.value = numpy.full(width, 2, dtype=numpy.int8)
        self.last = 0
        self.toggles = numpy.zeros(width)
        self.high = numpy.zeros(width, dtype=numpy.int64)
        self.unknown = numpy.zeros(width, dtype=numpy.int64)

    def position(self, bit):
        if bit is None:
            return 0 if self.width == 1 else None
        low, high = min(self.msb, self.lsb), max(self.msb, self.lsb)
        if not low <= bit <= high:
            return None
        return (self.msb - bit) if self.msb >= self.lsb else (bit - self.msb)


CODES = numpy.full(256, 2, dtype=numpy.int8)
CODES[ord("0")] = 0
CODES[ord("1")] = 1


def parse_vcd(path, scope, wanted_scopes, start_ns, end_ns):
    signals = {}
    by_id = {}
    stack = []
    unit_ns = None
    with open(path) as stream:
        text = ""
        for line in stream:
            text += line
            if "$enddefinitions" in line:
                break
        for match in re.finditer(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", text):
            scale = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
            unit_ns = int(match.group(1)) * scale
        if unit_ns is None:
            fail(f"{path} has no timescale")
        for token in re.finditer(r"\$scope\s+\S+\s+(\S+)\s+\$end|\$upscope\s+\$end|\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)\s*(\[[^\]]*\])?\s*\$end", text):
            if token.group(1):
                stack.append(token.group(1))
            elif token.group(0).startswith("$upscope"):
                stack.pop()
            else:
                path_name = ".".join(stack)
                if not path_name.startswith(scope):
                    continue
                local = path_name[len(scope):].lstrip(".")
                if local not in wanted_scopes:
                    continue
                width = int(token.group(2))
                code, name, bounds = token.group(3), token.group(4), token.group(5)
                msb, lsb = width - 1, 0
                if bounds:
                    parts = bounds.strip("[]").split(":")
                    msb = int(parts[0])
                    lsb = int(parts[1]) if len(parts) > 1 else msb
                signal = Signal(width, msb, lsb)
                signals[(local, name)] = signal
                by_id.setdefault(code, []).append(signal)
        if not signals:
            fail(f"{path} holds no signal under {scope}")
        start = round(start_ns / unit_ns)
        end = round(end_ns / unit_ns)
        counting = False
        time = 0

        def change(code, values):
            for signal in by_id.get(code, ()):
                if len(values) < signal.width:
                    fill = values[0] if values[0] in (ord("x"), ord("z")) else 0
                    values = numpy.concatenate((numpy.full(signal.width - len(values), fill, dtype=numpy.uint8), values))
                new = CODES[values[-signal.width:]]
                if counting:
                    span = time - signal.last
                    signal.high += (signal.value == 1) * span
                    signal.unknown += (signal.value == 2) * span
                    differ = new != signal.value
                    either_unknown = (new == 2) | (signal.value == 2)
                    signal.toggles += numpy.where(differ, numpy.where(either_unknown, 0.5, 1.0), 0.0)
                    signal.last = time
                signal.value = new

        for line in stream:
            head = line[0]
            if head == "#":
                time = int(line[1:])
                if not counting and time > start:
                    counting = True
                    for signal in signals.values():
                        signal.last = start
                if time > end:
                    break
            elif head in "01xzXZ":
                code = line[1:].strip()
                if code in by_id:
                    change(code, numpy.frombuffer(line[0].lower().encode(), dtype=numpy.uint8))
            elif head in "bB":
                bits, code = line[1:].split()
                if code in by_id:
                    change(code, numpy.frombuffer(bits.lower().encode(), dtype=numpy.uint8))
        if time < end:
            fail(f"{path} ends at {time * unit_ns:.1f} ns, before the window's end at {end_ns:.1f} ns")
        for signal in signals.values():
            span = end - signal.last
            signal.high += (signal.value == 1) * span
            signal.unknown += (signal.value == 2) * span
    return signals, end - start, unit_ns


def durations(signal, position, duration, inverted):
    high = int(signal.high[position])
    unknown = int(signal.unknown[position])
    low = duration - high - unknown
    if inverted:
        high, low = low, high
    toggles = signal.toggles[position]
    return f"(T0 {low}) (T1 {high}) (TX {unknown}) (TC {int(round(toggles))}) (IG 0)"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="the simulation's log, with the window's FIGURE lines")
    parser.add_argument("--from-figure", required=True)
    parser.add_argument("--to-figure", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--scope", required=True, help="the DUT's instance path in the VCD, dotted")
    parser.add_argument("--design", required=True)
    parser.add_argument("--macro", action="append", default=[], help="master of macro instances whose pins are annotated")
    parser.add_argument("--register-pin", default="QN")
    parser.add_argument("--register-inverted", action="store_true", help="the register pin gives the complement")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start_ns, end_ns = window(args.log, args.from_figure, args.to_figure)
    if not end_ns > start_ns:
        fail(f"window {start_ns} to {end_ns} ns is empty")
    registers, ports, instances = def_names(args.def_file, set(args.macro))
    if not registers:
        fail(f"{args.def_file} holds no register named after its RTL bit")

    # synthesis names each register after its RTL bit, with a suffix from '$' on
    register_bits = {}
    for name in registers:
        rtl = unescape(name).split("$", 1)[0]
        scope, _, local = rtl.rpartition(".")
        register_bits[name] = (scope, *split_bit(local))
    wanted_scopes = {""} | {scope for scope, _, _ in register_bits.values()} | set(instances)
    signals, duration, unit_ns = parse_vcd(args.vcd, args.scope, wanted_scopes, start_ns, end_ns)

    def lookup(scope, name, bit):
        signal = signals.get((scope, name))
        if signal is None:
            return None, None
        position = signal.position(bit)
        return (signal, position) if position is not None else (None, None)

    lines = []
    missing = []
    matched = {"registers": 0, "ports": 0, "macro pins": 0}
    for name in sorted(registers):
        signal, position = lookup(*register_bits[name])
        if signal is None:
            missing.append(unescape(name))
            continue
        matched["registers"] += 1
        lines.append(f"  (INSTANCE {name}\n    (NET ({args.register_pin} "
                     f"{durations(signal, position, duration, args.register_inverted)})))")
    port_lines = []
    for name in sorted(ports):
        signal, position = lookup("", *split_bit(unescape(name)))
        if signal is None:
            continue
        matched["ports"] += 1
        port_lines.append(f"    ({name} {durations(signal, position, duration, False)})")
    for instance in sorted(instances):
        pin_lines = []
        for (scope, base), signal in sorted(signals.items()):
            if scope != instance:
                continue
            bits = range(min(signal.msb, signal.lsb), max(signal.msb, signal.lsb) + 1) if signal.width > 1 else [None]
            for bit in bits:
                pin = base if bit is None else f"{base}[{bit}]"
                pin_lines.append(f"      ({pin} {durations(signal, signal.position(bit), duration, False)})")
        matched["macro pins"] += len(pin_lines)
        lines.append(f"  (INSTANCE {instance}\n    (NET\n" + "\n".join(pin_lines) + "))")

    path = args.scope.split(".")
    with open(args.out, "w") as stream:
        stream.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        stream.write(f'(DESIGN "{args.design}")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n')
        stream.write(f"(DURATION {round(duration * unit_ns * 1000)})\n")
        scale = unit_ns * 1000
        text = "\n".join(lines) + "\n  (NET\n" + "\n".join(port_lines) + ")"
        if scale != 1:
            text = re.sub(r"\((T0|T1|TX) (\d+)\)", lambda m: f"({m.group(1)} {round(int(m.group(2)) * scale)})", text)
        for depth, name in enumerate(path):
            stream.write(f"{' ' * depth}(INSTANCE {name}\n")
        stream.write(text)
        stream.write(")" * len(path) + ")\n")

    print(f"activity_saif window {start_ns:.1f} to {end_ns:.1f} ns")
    print(f"activity_saif registers {matched['registers']} of {len(registers)}, ports {matched['ports']} of {len(ports)}, "
          f"macro pins {matched['macro pins']} on {len(instances)} instances")
    for name in missing[:10]:
        print(f"activity_saif no RTL bit for register {name}")
    if not matched["registers"]:
        fail("no register found its RTL bit")


if __name__ == "__main__":
    main()
