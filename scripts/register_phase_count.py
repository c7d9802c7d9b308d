#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
INVERTER = re.compile(r"^INVx")
BUFFER = re.compile(r"^(BUFx|HB[0-9]x)")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_cells(path):
    with open(path) as source:
        text = source.read()
    cells = []
    for match in INSTANCE.finditer(text):
        master = match.group(1)
        pins = {pin: net for pin, net in CONNECTION.findall(match.group(3)) if net}
        cells.append((match.group(2), master, pins))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--through-buffers", action="store_true")
    options = parser.parse_args()

    try:
        cells = read_cells(options.netlist)
    except OSError as error:
        sys.exit("register_phase_count FAIL cannot read %s: %s" % (options.netlist, error))

    driver = {}
    readers = {}
    for index, (name, master, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = index
            else:
                readers.setdefault(net, []).append(index)

    def is_register(index):
        return REGISTER.match(cells[index][1]) is not None

    def is_inverter(index):
        return INVERTER.match(cells[index][1]) is not None

    def is_buffer(index):
        return BUFFER.match(cells[index][1]) is not None

    # the cells that a net reaches, through buffers when asked
    def sinks(net):
        found = []
        for index in readers.get(net, []):
            if options.through_buffers and is_buffer(index):
                found += sinks(cells[index][2]["Y"])
            else:
                found.append(index)
        return found

    def source(net):
        index = driver.get(net)
        while index is not None and options.through_buffers and is_buffer(index):
            index = driver.get(cells[index][2].get("A"))
        return index

    registers = [index for index in range(len(cells)) if is_register(index)]
    if not registers:
        sys.exit("register_phase_count FAIL no registers in %s" % options.netlist)

    output_inverters = set()
    input_inverters = set()
    any_inverter = 0
    only_inverters = 0
    data_from_inverter = 0
    for index in registers:
        pins = cells[index][2]
        output = pins.get("QN", pins.get("Q"))
        loads = sinks(output) if output else []
        inverters = [load for load in loads if is_inverter(load)]
        output_inverters.update(inverters)
        if inverters:
            any_inverter += 1
            if len(inverters) == len(loads):
                only_inverters += 1
        data = source(pins.get("D"))
        if data is not None and is_inverter(data):
            input_inverters.add(data)
            data_from_inverter += 1

    all_inverters = sum(1 for index in range(len(cells)) if is_inverter(index))
    rows = [
        ("cells", len(cells)),
        ("registers", len(registers)),
        ("registers whose output drives an inverter", any_inverter),
        ("registers whose output drives only inverters", only_inverters),
        ("registers whose data pin an inverter drives", data_from_inverter),
        ("inverters on register outputs", len(output_inverters)),
        ("inverters on register data pins", len(input_inverters)),
        ("inverters at register pins", len(output_inverters | input_inverters)),
        ("inverters in all", all_inverters),
    ]
    for label, count in rows:
        print("%-46s %8d" % (label, count))


if __name__ == "__main__":
    main()
