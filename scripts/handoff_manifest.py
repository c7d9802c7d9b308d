#!/usr/bin/env python3

import argparse
import glob
import hashlib
import json
import os
import subprocess
import sys


def describe(design, name):
    stem = name.removeprefix(design + ".")
    kinds = {
        "gds": "layout, GDS, with the kit's cells" + (" and the tile's layout" if design == "ssm_cluster" else ""),
        "odb": "routed database of the place and route tool, which OpenROAD can't read",
        "def": "routed database as DEF, for OpenROAD",
        "lef": "abstract, LEF" + (", supply pins on the M9 straps" if design == "ssm_cluster" else ", supply pins on M6"),
        "v": "final netlist, Verilog",
        "spef": "parasitics, SPEF, for the slow, typical and fast corners alike: the kit has one set of RC rules",
        "slow.lib": "timing view, Liberty, slow corner (SS, 0.63 V, 100 C)",
        "typical.lib": "timing view, Liberty, typical corner (TT)",
        "fast.lib": "timing view, Liberty, fast corner (FF)",
        "readback.txt": "readback summary against sign-off",
    }
    for mode, title in (("func", "functional"), ("shift", "scan shift")):
        for corner in ("slow", "typical", "fast"):
            kinds[f"{mode}.{corner}.sdc"] = (f"constraints of the {title} mode at the {corner} corner, port budgets"
                                             " with the layout's reference arrival, sourcing no file of the sign-off command")
    if stem in kinds:
        return kinds[stem]
    if name == "readback.txt":
        return kinds[name]
    if name.startswith("readback/"):
        return "readback result"
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


def main():
    parser = argparse.ArgumentParser(description="list a level's hand-off files")
    parser.add_argument("--design", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--run", required=True, help="the run's name, as in the run table")
    parser.add_argument("--stamps", nargs="+", required=True, help="the build stamps of the layout the views come from")
    parser.add_argument("--signoff", required=True, help="the sign-off report of the layout")
    args = parser.parse_args()

    try:
        commit = git("rev-parse", "HEAD")
        changed = git("status", "--porcelain", "--untracked-files=no")
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"handoff_manifest FAIL no commit: {error}")
        sys.exit(1)
    verdict = "no sign-off report"
    if os.path.isfile(args.signoff):
        with open(args.signoff) as stream:
            report = json.load(stream)
        verdict = f"{report.get('verdict')} in {args.signoff}"

    names = sorted((os.path.relpath(path, args.handoff) for path in glob.glob(os.path.join(args.handoff, "**"), recursive=True)
                    if os.path.isfile(path) and os.path.basename(path) != "manifest.txt"),
                   key=lambda name: (name.startswith("readback"), name))
    rows = []
    for name in names:
        what = describe(args.design, name)
        if what is None:
            continue
        path = os.path.join(args.handoff, name)
        rows.append((name, str(os.path.getsize(path)), sha256(path), what))
    kept = {row[0] for row in rows}
    for name in names:
        if name not in kept:
            print(f"handoff_manifest FAIL {name} is no hand-off file")
            sys.exit(1)

    lines = [
        f"Hand-off of {args.design}",
        f"run {args.run}, commit {commit}{' with changes to tracked files' if changed else ''}",
        f"layout of the build stamps {' '.join(os.path.basename(stamp) for stamp in args.stamps)}",
        f"sign-off of the same GDS: {verdict}",
        "The SPEF is the one extraction of the kit's RC rules, which serves the slow, typical and fast corners.",
        "",
    ]
    widths = [max(len(row[column]) for row in rows + [("File", "Bytes", "SHA-256", "")]) for column in range(3)]
    for row in [("File", "Bytes", "SHA-256", "Content")] + rows:
        lines.append("  ".join([row[0].ljust(widths[0]), row[1].rjust(widths[1]), row[2].ljust(widths[2]), row[3]]))
    with open(os.path.join(args.handoff, "manifest.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff_manifest pass {len(rows)} files")


if __name__ == "__main__":
    main()
