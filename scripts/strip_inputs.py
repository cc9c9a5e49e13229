#!/usr/bin/env python3
"""Content sums of the strip's stages against a reference: tool lines, file lists and each file's sum."""

import argparse
import os
import re
import sys
import textwrap

FILE_LINE = re.compile(r"^\\?([0-9a-f]{64}) [ *](.*)$")


def read_sum(path):
    """Tool and setting lines, then (file, sum) pairs, of one stage's sum file."""
    settings, files = [], []
    with open(path, encoding="utf-8", newline="\n") as source:
        for line in source.read().split("\n")[:-1]:
            match = FILE_LINE.match(line)
            if match:
                files.append((match.group(2), match.group(1)))
            elif files:
                raise ValueError(f"{path}: line after the file sums: {line!r}")
            else:
                settings.append(line)
    return settings, files


def produced(sums_dir, stages):
    """The sum of each stage that the sub-make wrote; a failed rule leaves its .new file."""
    found, failed, paths = {}, [], {}
    for stage in stages:
        path = os.path.join(sums_dir, f"{stage}.sum")
        if not os.path.exists(path) and os.path.exists(path + ".new"):
            path += ".new"
            failed.append(stage)
        if os.path.exists(path):
            found[stage] = read_sum(path)
            paths[stage] = path
    return found, failed, paths


def read_reference(path):
    stages, current = {}, None
    with open(path, encoding="utf-8", newline="\n") as source:
        for line in source.read().split("\n")[:-1]:
            if line.startswith("## "):
                current = line[3:].strip()
                if current in stages:
                    raise ValueError(f"{path}: stage {current} twice")
                stages[current] = ([], [])
            elif line.startswith("#") and current is None:
                continue
            elif current is None:
                raise ValueError(f"{path}: line before the first stage: {line!r}")
            else:
                match = FILE_LINE.match(line)
                settings, files = stages[current]
                if match:
                    files.append((match.group(2), match.group(1)))
                elif files:
                    raise ValueError(f"{path}: {current}: line after the file sums: {line!r}")
                else:
                    settings.append(line)
    return stages


def differences(now, then, label):
    """Why a stage's sum now differs from its sum then, one message each."""
    settings, files = now
    settings_then, files_then = then
    found = []
    if settings != settings_then:
        for index in range(max(len(settings), len(settings_then))):
            one = settings[index] if index < len(settings) else None
            other = settings_then[index] if index < len(settings_then) else None
            if one != other:
                found.append(f"tool line {index + 1} is {one!r}, at {label} {other!r}")
    names, names_then = [name for name, _ in files], [name for name, _ in files_then]
    added = [name for name in names if name not in names_then]
    dropped = [name for name in names_then if name not in names]
    if added:
        found.append(f"file list has {' '.join(added)}, not at {label}")
    if dropped:
        found.append(f"file list lacks {' '.join(dropped)} of {label}")
    if not added and not dropped and names != names_then:
        found.append(f"file list in another order than at {label}")
    sums_then = dict(files_then)
    for name, digest in files:
        if name in sums_then and sums_then[name] != digest:
            found.append(f"{name} differs from {label}")
    return found


def write(args, stages):
    sums, failed, paths = produced(args.sums, stages)
    missing = [stage for stage in stages if stage not in sums]
    if missing or failed:
        sys.exit(f"strip inputs FAIL: no sum made of {' '.join(missing + failed)}; see {args.log}")
    same, other, absent = [], [], []
    if args.compare:
        for stage in stages:
            path = os.path.join(args.compare, f"{stage}.sum")
            if not os.path.exists(path):
                absent.append(stage)
                continue
            found = differences(read_sum(path), sums[stage], f"the tree of {args.commit}")
            (other if found else same).append(stage)
            for message in found:
                print(f"{path}: {message}")
    with open(args.write, "w", encoding="utf-8", newline="\n") as out:
        out.write(f"# Content sums of the strip's {len(stages)} stages (release 3.1) at commit {args.commit},"
                  " written by make strip-inputs-reference.\n")
        for note in args.note:
            out.write("".join(f"# {line}\n" for line in textwrap.wrap(" ".join(note.split()), 96, break_on_hyphens=False)))
        if args.compare:
            text = f"Equal to the stage's sum in {args.compare}: {' '.join(same) or 'none'}."
            text += f" Different: {' '.join(other)}." if other else ""
            text += f" Not there: {' '.join(absent)}." if absent else ""
            out.write("".join(f"# {line}\n" for line in textwrap.wrap(text, 96, break_on_hyphens=False)))
        for stage in stages:
            if any(line.startswith("#") for line in sums[stage][0]):
                sys.exit(f"strip inputs FAIL: {stage}: a tool line starts with #")
            out.write(f"## {stage}\n")
            with open(paths[stage], encoding="utf-8", newline="\n") as source:
                out.write(source.read())
    print(f"strip inputs: {len(stages)} stages written to {args.write}")
    if args.compare:
        print(f"strip inputs: {len(same)} equal to {args.compare}, {len(other)} different, {len(absent)} not there")


def check(args, stages):
    sums, failed, _ = produced(args.sums, stages)
    reference = read_reference(args.check)
    failures = {}
    for stage in stages:
        found = []
        if stage not in reference:
            found.append(f"not in {args.check}")
        if stage not in sums:
            found.append(f"no sum made for this tree (no rule in its Makefile?); see {args.log}")
        elif stage in failed:
            found.append(f"its sum rule failed; see {args.log}")
        if stage in reference and stage in sums:
            found += differences(sums[stage], reference[stage], args.commit)
        if found:
            failures[stage] = found
    for stage in reference:
        if stage not in stages:
            failures[stage] = [f"in {args.check} but not a stage of the strip"]
    for stage, found in failures.items():
        for message in found:
            print(f"strip inputs FAIL: {stage}: {message}")
    if failures:
        if args.log and os.path.exists(args.log) and (failed or any(stage not in sums for stage in stages)):
            with open(args.log, encoding="utf-8", errors="replace") as log:
                for line in log:
                    if "***" in line or "No such file" in line:
                        print(f"    {line.rstrip()}")
        differ = [stage for stage in failures if stage in stages]
        extra = [stage for stage in failures if stage not in stages]
        parts = [f"{len(differ)} of {len(stages)} stages differ from {args.commit}" + (": " if differ else "") + " ".join(differ)]
        parts += [f"not stages of the strip: {' '.join(extra)}"] if extra else []
        print(f"strip inputs: {'; '.join(parts)}")
        return 1
    print(f"strip inputs: {len(stages)} stages as at {args.commit}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sums", required=True, help="folder of the stages' sum files, made for the tree in question")
    parser.add_argument("--stages", required=True, nargs="+", help="the strip's stages")
    parser.add_argument("--commit", required=True, help="commit of the reference")
    parser.add_argument("--log", default="", help="output of the make run that made the sums")
    parser.add_argument("--check", help="compare with the reference in this file")
    parser.add_argument("--write", help="write the reference to this file")
    parser.add_argument("--note", nargs="*", default=[], help="header lines of the reference")
    parser.add_argument("--compare", help="with --write: a folder of a built flow's sum files to compare with")
    args = parser.parse_args()
    if bool(args.check) == bool(args.write):
        parser.error("give one of --check and --write")
    if len(set(args.stages)) != len(args.stages):
        parser.error("a stage is named twice")
    try:
        if args.write:
            write(args, args.stages)
            return 0
        return check(args, args.stages)
    except (OSError, ValueError) as error:
        print(f"strip inputs FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
