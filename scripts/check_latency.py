#!/usr/bin/env python3
"""Muon write-back latency in RTL simulation, against the specification's limit."""

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
from pathlib import Path

WRAPPER = """`timescale 1ns/1ps

module latency_top;
  latency_tb #(.DISTANCE_UNITS({units})) bench ();
endmodule
"""


def measure(args, units):
    """Latency in cycles at one DISTANCE_UNITS value, or an error message."""
    design = json.loads(Path(args.design).read_text())
    sources = design["files"] + args.models + [args.bench]
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        return None, f"missing {', '.join(missing)}"

    work = Path(args.work) / f"units_{units}"
    work.mkdir(parents=True, exist_ok=True)
    wrapper = work / "latency_top.sv"
    wrapper.write_text(WRAPPER.format(units=units))

    command = shlex.split(args.simulator) + sources + [str(wrapper)]
    (work / "latency.cmd").write_text(shlex.join(command) + "\n")
    log = work / "latency.log"
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except OSError as error:
        return None, f"simulator did not start: {error}"
    try:
        output, _ = process.communicate(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return None, f"simulation ran past {args.timeout:g} s"
    log.write_text(output)

    lines = output.splitlines()
    failures = [line for line in lines if line.startswith("LATENCY FAIL")]
    figures = [int(found.group(1)) for found in (re.fullmatch(r"latency (\d+) cycles", line) for line in lines)
               if found]
    if failures:
        return None, "; ".join(failures[:3]) + f" (log {log})"
    if process.returncode != 0:
        return None, f"simulator exit {process.returncode} (log {log})"
    if len(figures) != 1:
        return None, f"{len(figures)} latency figures in the output (log {log})"
    return figures[0], None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", default=os.environ.get("LATENCY_SIMULATOR", ""),
                        help="simulator command that compiles and runs the given files at once, top latency_top")
    parser.add_argument("--units", type=int, nargs="+", default=[8], help="DISTANCE_UNITS values")
    parser.add_argument("--limit", type=int, default=20, help="most cycles from handshake to committed write")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--models", nargs="+", default=["rtl/models/fakeregfile_128x64.sv", "tb/ICGx1_ASAP7_75t_R.sv"])
    parser.add_argument("--bench", default="tb/latency/latency_tb.sv")
    parser.add_argument("--work", default="build/checks/latency")
    parser.add_argument("--timeout", type=float, default=300)
    args = parser.parse_args()

    if not args.simulator:
        print("latency FAIL: no simulator command given")
        return 1

    status = 0
    for units in args.units:
        try:
            cycles, error = measure(args, units)
        except (OSError, ValueError, KeyError) as problem:
            cycles, error = None, str(problem)
        if error:
            print(f"latency FAIL at DISTANCE_UNITS = {units}: {error}")
            status = 1
            continue
        verdict = "pass" if cycles <= args.limit else "FAIL"
        print(f"latency {cycles} cycles at DISTANCE_UNITS = {units} (limit {args.limit}): {verdict}")
        if verdict != "pass":
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
