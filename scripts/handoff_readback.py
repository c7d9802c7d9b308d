#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import sys

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
MODES = ("func", "shift")


def read_facts(path):
    facts = {"arrival": {}, "clock_to_output": {}, "reference": {}}
    if not os.path.isfile(path):
        return None
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "arrival":
                facts["arrival"][fields[1]] = float(fields[2])
            elif fields[0] == "reference":
                facts["reference"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
            elif fields[0] == "clock_to_output":
                facts["clock_to_output"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif len(fields) >= 2:
                facts[fields[0]] = fields[1] if len(fields) == 2 else fields[1:]
    return facts


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="compare a level's readbacks with its sign-off run and write the summary")
    parser.add_argument("--design", required=True)
    parser.add_argument("--handoff", required=True, help="the level's hand-off folder")
    parser.add_argument("--signoff", required=True, help="the sign-off run's report.json")
    parser.add_argument("--signoff-gds", help="the GDS among the report's inputs, build/DESIGN/final.gds unless given")
    parser.add_argument("--views-tolerance-ps", type=float, required=True)
    parser.add_argument("--sdc-tolerance-ps", type=float, required=True)
    args = parser.parse_args()
    readback = os.path.join(args.handoff, "readback")
    rows = []
    failed = False

    def record(item, figure, reference, result):
        nonlocal failed
        failed |= result != "pass"
        rows.append((item, figure, reference, result))

    if not os.path.isfile(args.signoff):
        print(f"handoff_readback FAIL no sign-off report {args.signoff}")
        sys.exit(1)
    with open(args.signoff) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    judged = report.get("inputs", {}).get(args.signoff_gds or f"build/{args.design}/final.gds")
    gds = os.path.join(args.handoff, f"{args.design}.gds")
    same = judged is not None and os.path.isfile(gds) and sha256(gds) == judged
    record("sign-off run on this GDS", f"verdict {report.get('verdict')}", "same SHA-256", "pass" if same else "FAIL")

    # timing: the views with the constraints as signed off, then with the hand-off SDC, whose port delays hold the
    # reference register's arrival as numbers and must read as sign-off does, at the level's worst paths and at its ports
    worst = {}
    for kind, tolerance in (("constraints", args.views_tolerance_ps), ("handoff", args.sdc_tolerance_ps)):
        for mode in MODES:
            for corner, kit in CORNERS:
                facts = read_facts(os.path.join(readback, f"{kind}.{mode}.{corner}.tsv"))
                for side in ("setup", "hold"):
                    item = f"{side} {mode} {corner}, {'views' if kind == 'constraints' else 'hand-off SDC'}"
                    key = f"{side}_slack_{mode}_{kit}_ns"
                    if facts is None or key not in figures or f"{side}_slack_ps" not in facts:
                        record(item, "missing", "", "FAIL")
                        continue
                    ours = float(facts[f"{side}_slack_ps"])
                    theirs = figures[key] * 1000
                    worst.setdefault((kind, side), []).append(ours)
                    record(item, f"{ours:.1f} ps", f"{theirs:.1f} ps",
                           "pass" if abs(ours - theirs) <= tolerance else f"FAIL, {ours - theirs:+.1f} ps")
                if kind == "constraints" and facts is not None:
                    for clock, ours in sorted(facts["arrival"].items()):
                        key = f"clock_arrival_{clock}_{mode}_{kit}_ns"
                        if key not in figures:
                            continue
                        theirs = figures[key] * 1000
                        record(f"mean arrival of {clock}, {mode} {corner}", f"{ours:.1f} ps", f"{theirs:.1f} ps",
                               "pass" if abs(ours - theirs) <= tolerance else f"FAIL, {ours - theirs:+.1f} ps")
                if kind == "handoff":
                    views = read_facts(os.path.join(readback, f"constraints.{mode}.{corner}.tsv"))
                    for port in ("input", "output"):
                        for side in ("setup", "hold"):
                            item = f"{port} {side} {mode} {corner}, hand-off SDC"
                            key = f"{port}_{side}_slack_ps"
                            if facts is None or views is None or key not in facts or key not in views:
                                record(item, "missing", "views", "FAIL")
                                continue
                            ours, theirs = facts[key], views[key]
                            if "none" in (ours, theirs):
                                record(item, ours, f"{theirs} (views)", "pass" if ours == theirs else "FAIL")
                                continue
                            difference = float(ours) - float(theirs)
                            record(item, f"{float(ours):.1f} ps", f"{float(theirs):.1f} ps (views)",
                                   "pass" if abs(difference) <= tolerance else f"FAIL, {difference:+.1f} ps")
    for kind, tolerance in (("constraints", args.views_tolerance_ps), ("handoff", args.sdc_tolerance_ps)):
        for side in ("setup", "hold"):
            if (kind, side) in worst and f"{side}_slack_ns" in figures:
                ours = min(worst[(kind, side)])
                theirs = figures[f"{side}_slack_ns"] * 1000
                record(f"worst {side}, {'views' if kind == 'constraints' else 'hand-off SDC'}", f"{ours:.1f} ps",
                       f"{theirs:.1f} ps", "pass" if abs(ours - theirs) <= tolerance else f"FAIL, {ours - theirs:+.1f} ps")

    # Liberty: each corner read alone, and the fast view faster than the slow one
    late = {}
    for corner, _ in CORNERS:
        facts = read_facts(os.path.join(readback, f"liberty.{corner}.tsv"))
        if facts is None or not facts["clock_to_output"]:
            record(f"Liberty {corner}", "missing", "", "FAIL")
            continue
        for clock, (early, latest) in sorted(facts["clock_to_output"].items()):
            late.setdefault(clock, {})[corner] = latest
            record(f"Liberty {corner}, {clock} to output", f"{early:.1f} to {latest:.1f} ps", f"{facts['pins']} pins", "pass")
    for clock, corners in sorted(late.items()):
        ordered = [corners.get(corner) for corner, _ in CORNERS]
        right = None not in ordered and ordered[0] > ordered[1] > ordered[2]
        record(f"Liberty corners, {clock} to output", " > ".join(f"{value:.1f}" for value in ordered if value is not None),
               "slow > typical > fast", "pass" if right else "FAIL")

    # LEF in the place and route database, GDS in the layout viewer
    for name, item in (("lef", "LEF against the layout's pins and straps"), ("gds", "GDS top cell and extent against the LEF")):
        facts = read_facts(os.path.join(readback, f"{name}.tsv"))
        if facts is None:
            record(item, "missing", "", "FAIL")
        elif name == "lef":
            record(item, f"{facts['size_um'][0]} x {facts['size_um'][1]} um, {facts['signal_pins']} signal pins",
                   "", "pass" if facts["misses"] == "0" else f"FAIL, {facts['misses']} misses (see lef.log)")
        else:
            record(item, f"{facts['top_cells']}, {' '.join(facts['bbox_um'])} um", "LEF " + " x ".join(facts["lef_size_um"]),
                   "pass" if facts["misses"] == "0" else f"FAIL, {facts['misses']} misses (see gds.log)")

    widths = [max(len(row[column]) for row in rows + [("Item", "Read back", "Sign-off", "Result")]) for column in range(4)]
    lines = [f"Readback of the {args.design} hand-off against sign-off ({args.signoff})",
             f"tolerance {args.views_tolerance_ps:g} ps with the constraints as signed off, "
             f"{args.sdc_tolerance_ps:g} ps with the hand-off SDC, at the worst paths and at the ports", ""]
    for row in [("Item", "Read back", "Sign-off", "Result")] + rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append("")
    lines.append(f"handoff_readback {'FAIL' if failed else 'pass'} {args.design}")
    with open(os.path.join(args.handoff, "readback.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
