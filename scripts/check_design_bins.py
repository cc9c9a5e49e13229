#!/usr/bin/env python3
"""Design descriptions of the speed grades: alike but for the compute clock, whose periods must fit."""

import argparse
import json
import sys


def compute_clock(design):
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1:
        raise ValueError(f"{len(clocks)} clocks on port clk, not one")
    clock = clocks[0]
    if not isinstance(clock.get("target_ns"), (int, float)) or not isinstance(clock.get("period_ns"), (int, float)):
        raise ValueError("clk lacks target_ns or period_ns")
    return clock


def differences(first, second, path=""):
    if isinstance(first, dict) and isinstance(second, dict):
        for key in sorted(first.keys() | second.keys()):
            if key not in first or key not in second:
                yield f"{path}/{key}"
            else:
                yield from differences(first[key], second[key], f"{path}/{key}")
    elif isinstance(first, list) and isinstance(second, list) and len(first) == len(second):
        for index, (one, other) in enumerate(zip(first, second)):
            yield from differences(one, other, f"{path}[{index}]")
    elif first != second:
        yield path or "/"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("designs", nargs="+", help="design description of each speed grade")
    parser.add_argument("--tolerance", type=float, default=1.0,
                        help="largest difference of the bench's period from target_ns, percent")
    args = parser.parse_args()

    failures = 0
    rest = {}
    for path in args.designs:
        try:
            design = json.load(open(path))
            clock = compute_clock(design)
        except (OSError, ValueError) as error:
            print(f"design bins FAIL: {path}: {error}")
            failures += 1
            continue

        # The constraints take target_ns in whole ps.
        target_ps = 1000 * clock["target_ns"]
        if abs(target_ps - round(target_ps)) > 1e-6:
            print(f"design bins FAIL: {path}: clk target_ns {clock['target_ns']} is not a whole number of ps")
            failures += 1
        offset = 100 * (clock["period_ns"] / clock["target_ns"] - 1)
        if abs(offset) > args.tolerance:
            print(f"design bins FAIL: {path}: the bench runs clk at {clock['period_ns']} ns, {offset:+.2f}% from "
                  f"target_ns {clock['target_ns']}, more than {args.tolerance:g}%")
            failures += 1
        else:
            print(f"design bins: {path}: clk at {round(target_ps)} ps, bench at {clock['period_ns']} ns ({offset:+.2f}%)")
        design["clocks"] = [entry for entry in design["clocks"] if entry is not clock]
        rest[path] = design

    first = args.designs[0]
    for path in args.designs[1:]:
        if first in rest and path in rest:
            found = list(differences(rest[first], rest[path]))
            for key in found[:5]:
                print(f"design bins FAIL: {path} differs from {first} at {key}")
            failures += bool(found)

    if failures:
        print(f"design bins: FAIL, {failures} fault{'s' if failures > 1 else ''}")
        return 1
    print(f"design bins: pass, {' and '.join(args.designs)} differ only in clk")
    return 0


if __name__ == "__main__":
    sys.exit(main())
