#!/usr/bin/env python3
"""Lay out the patched copy of release 1.2's change under build/: copy the frozen RTL,
testbench, model and design description, apply the patches of eco/ in name order, and
write a design description whose paths point into the copy.

Nothing but the ECO's targets reads the copy; the frozen files are never changed.
A patch that does not apply cleanly stops the copy (exit 1)."""

import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COPIED = ["rtl", "tb", "model", "design.json"]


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

    # the copy's design description names the copy's files; the cases stay the project's
    design_path = os.path.join(out, "design.json")
    with open(design_path) as handle:
        design = json.load(handle)
    design["files"] = [os.path.join(out, path) for path in design["files"]]
    design["bench"]["files"] = [os.path.join(out, path) for path in design["bench"]["files"]]
    design["model"] = os.path.join(out, design["model"])
    with open(design_path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco source: {design_path} names {len(design['files'])} RTL files of the copy")


if __name__ == "__main__":
    main()
