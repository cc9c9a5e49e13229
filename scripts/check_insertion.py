#!/usr/bin/env python3
"""Mean clock arrival at the port registers of a layout against the outline's last release, at SS and FF."""

import argparse
import re
import sys
from pathlib import Path

CLOCKS = ("clk", "hclk")
CORNERS = {"slow": "SS", "fast": "FF"}
NUMBER = r"-?\d+(?:\.\d+)?"
LAYOUT_LINE = re.compile(r"layout (\S+) corner (slow|fast)")
PORT_LINE = re.compile(r"port (\S+) (input|output) clk (\d+) hclk (\d+)")
REGISTER_LINE = re.compile(rf"register (\S+) ({NUMBER}) (\S+) (\S+)")
INSERTION_LINE = re.compile(
    rf"insertion (\S+) (slow|fast) port_registers (\d+) inverted (\d+) mean ({NUMBER}) min ({NUMBER}) "
    rf"max ({NUMBER}) all_registers_mean ({NUMBER})")


class ReportError(Exception):
    pass


def read_report(folder, corner):
    """{clock: (port registers, mean in ps, register names)} of one corner's report, which must hold every line
    whole."""
    path = Path(folder) / f"insertion_{corner}.txt"
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    lines = path.read_text().splitlines()
    header = LAYOUT_LINE.fullmatch(lines[0]) if lines else None
    if not header:
        raise ReportError(f"{path} does not begin with its layout line")
    if header.group(2) != corner:
        raise ReportError(f"{path} is a report of the {header.group(2)} corner")
    if lines[-1] != "end":
        raise ReportError(f"{path} has no end line, so the session stopped early")

    figures = {}
    registers = {clock: set() for clock in CLOCKS}
    for number, line in enumerate(lines[1:-1], start=2):
        if PORT_LINE.fullmatch(line):
            continue
        found = REGISTER_LINE.fullmatch(line)
        if found:
            clock, _, name, _ = found.groups()
            if clock not in CLOCKS or any(name in names for names in registers.values()):
                raise ReportError(f"{path} line {number}: unexpected register: {line}")
            registers[clock].add(name)
            continue
        found = INSERTION_LINE.fullmatch(line)
        if not found:
            raise ReportError(f"{path} line {number}: unparsed: {line}")
        clock, line_corner, count, _, mean, least, most, _ = found.groups()
        if clock not in CLOCKS or line_corner != corner or clock in figures:
            raise ReportError(f"{path} line {number}: unexpected figure: {line}")
        if int(count) == 0 or not float(least) <= float(mean) <= float(most):
            raise ReportError(f"{path} line {number}: no port registers or a mean outside their range: {line}")
        figures[clock] = (int(count), float(mean))
    missing = [clock for clock in CLOCKS if clock not in figures]
    if missing:
        raise ReportError(f"{path} gives no figure of {', '.join(missing)}")
    for clock in CLOCKS:
        if len(registers[clock]) != figures[clock][0]:
            raise ReportError(f"{path} lists {len(registers[clock])} port registers of {clock}, "
                              f"its figure counts {figures[clock][0]}")
    return {clock: figures[clock] + (registers[clock],) for clock in CLOCKS}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True,
                        help="folder of the layout's reports (insertion_slow.txt, insertion_fast.txt)")
    parser.add_argument("--reference", required=True, help="folder of the reference's reports")
    parser.add_argument("--tolerance", type=float, default=10.0, help="ps")
    args = parser.parse_args()

    try:
        layout = {corner: read_report(args.layout, corner) for corner in CORNERS}
        reference = {corner: read_report(args.reference, corner) for corner in CORNERS}
    except (ReportError, OSError, UnicodeDecodeError) as error:
        print(f"insertion FAIL: {error}")
        print("insertion: the reports could not be read: FAIL")
        return 1

    misses = []
    for clock in CLOCKS:
        for corner, label in CORNERS.items():
            count, mean, _ = layout[corner][clock]
            reference_count, reference_mean, _ = reference[corner][clock]
            apart = abs(mean - reference_mean)
            verdict = "pass" if apart <= args.tolerance else "FAIL"
            figure = (f"{clock} {label}: {mean:.2f} ps on {count} port registers against {reference_mean:.2f} ps "
                      f"on {reference_count} of the reference, {apart:.2f} ps apart")
            print(f"insertion {figure}: {verdict}")
            if verdict == "FAIL":
                misses.append(f"{figure}, more than {args.tolerance:g} ps")
    for miss in misses:
        print(f"insertion FAIL: {miss}")

    # The sets can differ where the scan chains were stitched anew, which is no fault.
    for clock in CLOCKS:
        names = layout["slow"][clock][2]
        reference_names = reference["slow"][clock][2]
        if names != reference_names:
            only = sorted(names - reference_names)
            reference_only = sorted(reference_names - names)
            print(f"insertion note: {clock} port registers, {len(only)} only in the layout "
                  f"({' '.join(only[:3]) or 'none'}), {len(reference_only)} only in the reference "
                  f"({' '.join(reference_only[:3]) or 'none'})")

    total = len(CLOCKS) * len(CORNERS)
    if misses:
        print(f"insertion: {len(misses)} of {total} means more than {args.tolerance:g} ps from the reference: FAIL")
        return 1
    print(f"insertion: {total} of {total} means within {args.tolerance:g} ps of the reference: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
