#!/usr/bin/env python3
"""Lay out the patched copy of a metal-only change under build/: copy the frozen RTL, testbench,
model, cases and design descriptions, apply the patches of eco/ in name order, write the cases
again from the patched model, and point the copy's design descriptions at the copy's files.

Nothing but the change's targets reads the copy, and the frozen files are never changed. A patch
that does not apply cleanly stops the copy (exit 1)."""

import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COPIED = ["rtl", "tb", "model", "tests", "design.json", "design_1200mhz.json"]
DESCRIPTIONS = ["design.json", "design_1200mhz.json"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patches", default="eco")
    parser.add_argument("--out", default="build/eco/src")
    arguments = parser.parse_args()

    out = arguments.out
    if os.path.isabs(out) or out.startswith(".."):
        sys.exit("eco source: the copy must lie under the project, by a relative path")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    for name in COPIED:
        source = os.path.join(ROOT, name)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(out, name))
        else:
            shutil.copy2(source, os.path.join(out, name))

    patches = sorted(name for name in os.listdir(arguments.patches) if name.endswith(".patch"))
    if not patches:
        sys.exit(f"eco source: no patch in {arguments.patches}")
    for name in patches:
        path = os.path.abspath(os.path.join(arguments.patches, name))
        result = subprocess.run(["patch", "-p1", "-s", "-N", "-r", "-", "--no-backup-if-mismatch",
                                 "-d", out, "-i", path], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"eco source: {name} does not apply\n{result.stdout}{result.stderr}")
        print(f"eco source: applied {name}")

    # expected outputs of the patched model
    cases = os.path.join(out, "tests", "cases")
    result = subprocess.run([sys.executable, os.path.join(out, "model", "gen_cases.py"), "--out", cases],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco source: the patched model does not write its cases\n{result.stdout}{result.stderr}")
    changed = [name for name in sorted(os.listdir(cases))
               if not os.path.exists(os.path.join(ROOT, "tests", "cases", name))
               or open(os.path.join(cases, name)).read() != open(os.path.join(ROOT, "tests", "cases", name)).read()]
    print(f"eco source: cases that the change writes anew: {' '.join(changed) or 'none'}")

    # the copy's design descriptions name the copy's files, and the bench reads the copy's cases
    for description in DESCRIPTIONS:
        design_path = os.path.join(out, description)
        with open(design_path) as handle:
            design = json.load(handle)
        design["files"] = [os.path.join(out, path) for path in design["files"]]
        bench = design["bench"]
        bench["files"] = [os.path.join(out, path) for path in bench["files"]]
        bench["data"] = [os.path.join(out, path) for path in bench["data"]]
        bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]
        design["model"] = os.path.join(out, design["model"])
        with open(design_path, "w") as handle:
            json.dump(design, handle, indent=2)
            handle.write("\n")
        print(f"eco source: {design_path} names {len(design['files'])} RTL files of the copy")


if __name__ == "__main__":
    main()
