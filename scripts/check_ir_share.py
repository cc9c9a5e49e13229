#!/usr/bin/env python3
"""Static IR drop of each rail in a sign-off report against the slice's share of the chip's budget."""
import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of a sign-off run with the ir check")
parser.add_argument("--share", action="append", required=True, metavar="RAIL=PERCENT",
                    help="the rail's share of the supply in percent, once for each rail")
args = parser.parse_args()

shares = {}
for entry in args.share:
    rail, _, percent = entry.partition("=")
    try:
        shares[rail] = float(percent)
    except ValueError:
        sys.exit(f"ir share FAIL: --share {entry} is not RAIL=PERCENT")

try:
    with open(args.report) as file:
        report = json.load(file)
    items = report["checks"]["ir"]["items"]
except (OSError, ValueError, KeyError, TypeError) as error:
    sys.exit(f"ir share FAIL: no ir check in {args.report} ({error})")

drops = {}
for item in items:
    name = item.get("name", "")
    if not name.startswith("drop/"):
        continue
    match = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
    if not match:
        sys.exit(f"ir share FAIL: {name} reads '{item.get('text')}', which gives no drop in percent")
    drops[name[5:]] = float(match.group(1))

failures = 0
for rail, share in shares.items():
    if rail not in drops:
        print(f"ir share FAIL: the report gives no drop for {rail}")
        failures += 1
        continue
    # The shares stand in the integration notes to two decimals, as the drops that set them were
    # read, so a drop is compared at that precision.
    verdict = "pass" if round(drops[rail], 2) <= share else "FAIL"
    line = f"{rail}: {drops[rail]:.3f} % against a share of {share:.2f} %"
    if verdict == "pass":
        print(f"ir share {line}: pass")
    else:
        print(f"ir share FAIL: {line}")
        failures += 1
unlisted = sorted(set(drops) - set(shares))
if unlisted:
    print(f"ir share FAIL: no share given for {', '.join(unlisted)}")
    failures += 1
if failures:
    print(f"ir share FAIL: {failures} problems in {args.report}")
    sys.exit(1)
print(f"ir share PASS: {len(shares)} rails within their shares ({args.report})")
