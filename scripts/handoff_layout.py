#!/usr/bin/env python3

import argparse
import re
import sys

import klayout.db


def main():
    parser = argparse.ArgumentParser(description="read a level's hand-off GDS and hold its top cell to the LEF")
    parser.add_argument("--design", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    misses = []

    with open(args.lef) as stream:
        text = stream.read()
    macro = re.search(rf"^MACRO {re.escape(args.design)}\s*$(.*?)^END {re.escape(args.design)}\s*$", text, re.M | re.S)
    size = macro and re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", macro.group(1), re.M)
    origin = macro and re.search(r"^\s*ORIGIN\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;", macro.group(1), re.M)
    if not size:
        print(f"handoff_layout FAIL {args.lef} has no macro {args.design} with a size")
        sys.exit(1)
    width, height = float(size.group(1)), float(size.group(2))
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        misses.append(f"the LEF's origin is {origin.group(1)} {origin.group(2)}")

    layout = klayout.db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"handoff_layout FAIL cannot read {args.gds}: {error}")
        sys.exit(1)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.design]:
        misses.append(f"top cells {', '.join(tops) or 'none'}, not {args.design} alone")
    cell = layout.cell(args.design)
    box = cell.dbbox() if cell else klayout.db.DBox()

    # every shape of the layout lies within the abstract's outline, and something reaches each of its edges
    grid = layout.dbu
    found = (box.left, box.bottom, box.right, box.top)
    if cell is None:
        misses.append(f"no cell {args.design}")
    elif any(abs(a - b) > grid / 2 for a, b in zip(found, (0.0, 0.0, width, height))):
        misses.append(f"the cell spans {found[0]:g} {found[1]:g} {found[2]:g} {found[3]:g} um, the LEF 0 0 {width:g} {height:g}")

    with open(args.out, "w") as stream:
        stream.write(f"top_cells\t{' '.join(tops)}\n")
        stream.write(f"cells\t{layout.cells()}\n")
        stream.write(f"bbox_um\t{found[0]:g}\t{found[1]:g}\t{found[2]:g}\t{found[3]:g}\n")
        stream.write(f"lef_size_um\t{width:g}\t{height:g}\n")
        stream.write(f"misses\t{len(misses)}\n")
    for text in misses:
        print(f"handoff_layout FAIL {text}")
    if misses:
        sys.exit(1)
    print(f"handoff_layout pass {args.design}: {found[2]:g} x {found[3]:g} um, as the LEF")


if __name__ == "__main__":
    main()
