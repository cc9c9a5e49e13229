#!/usr/bin/env python3
"""Writes the design description of a speed grade: design.json with the compute clock's period."""

import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", default="design.json")
parser.add_argument("--target-ns", type=float, required=True, help="the signed-off period")
parser.add_argument("--period-ns", type=float, required=True, help="the bench's clock period")
parser.add_argument("--out", required=True)
parser.add_argument("--check", action="store_true", help="fail if --out differs from what would be written")
args = parser.parse_args()

design = json.load(open(args.design))
compute_clock = design["clocks"][0]
if compute_clock["port"] != "clk":
    sys.exit(f"bin_design: the first clock is {compute_clock['port']}, not clk")
compute_clock["period_ns"] = args.period_ns
compute_clock["target_ns"] = args.target_ns
text = json.dumps(design, indent=2) + "\n"

if args.check:
    try:
        current = open(args.out).read()
    except OSError as error:
        sys.exit(f"bin_design FAIL: {error}")
    if current != text:
        sys.exit(f"bin_design FAIL: {args.out} is not design.json with clk at {args.target_ns} ns; run make design-bins")
    print(f"bin_design: {args.out} is design.json with clk at {args.target_ns} ns, {args.period_ns} ns in the bench")
else:
    open(args.out, "w").write(text)
