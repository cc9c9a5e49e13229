#!/usr/bin/env python3
"""Digest of a layout's base layers: every instance with its master, location and orientation."""

import argparse
import hashlib
import re
import sys
from collections import defaultdict


def instances(def_file):
    text = open(def_file, encoding="utf-8").read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"digest FAIL: {def_file} has no COMPONENTS section")
    found = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if not match:
            sys.exit(f"digest FAIL: unplaced or unread component: {entry.strip()[:80]}")
        found.append(match.groups())
    if len(found) != int(section.group(1)):
        sys.exit(f"digest FAIL: {len(found)} components read, the DEF declares {section.group(1)}")
    return found


def digest(def_file):
    """One line per placement row (by the lower edge of each instance), then the whole."""
    by_row = defaultdict(list)
    for name, master, x, y, orient in instances(def_file):
        by_row[int(y)].append(f"{name} {master} {x} {y} {orient}")
    lines = []
    whole = hashlib.sha256()
    for y in sorted(by_row):
        entries = "\n".join(sorted(by_row[y])) + "\n"
        whole.update(entries.encode())
        lines.append(f"row {y} {len(by_row[y])} {hashlib.sha256(entries.encode()).hexdigest()[:20]}")
    count = sum(len(entries) for entries in by_row.values())
    lines.append(f"all {count} {whole.hexdigest()}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--write", help="write the digest to this file")
    parser.add_argument("--check", help="compare with the digest in this file")
    parser.add_argument("--note", default="", help="the run and commit, for the file's header")
    args = parser.parse_args()

    lines = digest(args.def_file)
    if args.write:
        with open(args.write, "w", encoding="utf-8") as out:
            out.write("# Base layers of the released layout: instances of each row (DEF units), then all of them.\n")
            out.write(f"# Written by scripts/base_digest.py from the final DEF. {args.note}\n")
            out.write("\n".join(lines) + "\n")
        print(f"digest: {lines[-1].split()[1]} instances in {len(lines) - 1} rows written to {args.write}")
    if args.check:
        wanted = [line for line in open(args.check, encoding="utf-8").read().splitlines()
                  if line and not line.startswith("#")]
        if not wanted:
            print(f"digest FAIL: {args.check} holds no digest")
            return 1
        have = {line.split()[1]: line for line in lines if line.startswith("row ")}
        keep = {line.split()[1]: line for line in wanted if line.startswith("row ")}
        differ = [y for y in sorted(set(have) | set(keep), key=int) if have.get(y) != keep.get(y)]
        for y in differ[:10]:
            print(f"digest FAIL: row at y {y}: {keep.get(y, 'none')} in the release, {have.get(y, 'none')} here")
        if lines[-1] != wanted[-1]:
            print(f"digest FAIL: {lines[-1]} here, {wanted[-1]} in the release")
            return 1
        print(f"digest: {lines[-1].split()[1]} instances match the release's base layers: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
