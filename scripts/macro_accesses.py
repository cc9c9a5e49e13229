#!/usr/bin/env python3
"""Macro clock openings by kind, from a run of tb/mds_access_tb.sv, against the function's need.

The need comes from the case through the reference model: a write per stored cluster, a read
per stored slot in each muon's neighbourhood (the window test comes after the read) and per
stored slot of the readout's rows, and a write-back per matched muon.
"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import mds_model as mds  # noqa: E402

KINDS = ("cluster_write", "search_read", "write_back", "readout_read")
KIND_PATTERN = "|".join(KINDS)
EVENT_LINE = re.compile(rf"^FIGURE macro_openings_event(\d+)_({KIND_PATTERN}) (\d+)$")
TOTAL_LINE = re.compile(rf"^FIGURE macro_openings_({KIND_PATTERN}) (\d+)$")
OTHER_LINE = re.compile(r"^FIGURE (macro_openings_events|macro_gated_edges_read|macro_gated_edges_write"
                        r"|macro_openings_unattributed) (\d+)$")


class Failure(Exception):
    pass


# The log

def read_log(path):
    totals = {}
    others = {}
    per_event = {}
    passed = False
    failed = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                passed = True
            if "BENCH FAIL" in line:
                failed.append(line.strip())
            if not line.startswith("FIGURE macro_"):
                continue
            match = EVENT_LINE.match(line)
            if match:
                event, kind, count = int(match.group(1)), match.group(2), int(match.group(3))
                if kind in per_event.setdefault(event, {}):
                    raise Failure(f"{path}:{number}: {kind} of event {event} is given twice")
                per_event[event][kind] = count
                continue
            match = TOTAL_LINE.match(line) or OTHER_LINE.match(line)
            if match:
                name, count = match.group(1), int(match.group(2))
                figures = totals if name in KINDS else others
                if name in figures:
                    raise Failure(f"{path}:{number}: {name} is given twice")
                figures[name] = count
                continue
            raise Failure(f"{path}:{number}: line does not parse: {line!r}")
    if failed:
        raise Failure(f"{path}: the run failed: {failed[0]}")
    if not passed:
        raise Failure(f"{path}: the run did not end with BENCH PASS, so its counts say nothing")
    missing = [kind for kind in KINDS if kind not in totals]
    if missing:
        raise Failure(f"{path}: no total of macro openings for {', '.join(missing)}")
    missing = [name for name in ("macro_openings_events", "macro_gated_edges_read", "macro_gated_edges_write",
                                 "macro_openings_unattributed") if name not in others]
    if missing:
        raise Failure(f"{path}: no figure {', '.join(missing)}")
    events = others["macro_openings_events"]
    if others["macro_openings_unattributed"]:
        raise Failure(f"{path}: {others['macro_openings_unattributed']} openings were charged to no event and kind")
    reads = totals["search_read"] + totals["readout_read"]
    writes = totals["cluster_write"] + totals["write_back"]
    if (reads, writes) != (others["macro_gated_edges_read"], others["macro_gated_edges_write"]):
        raise Failure(f"{path}: {reads} reads and {writes} writes by kind, but the gated clocks rose "
                      f"{others['macro_gated_edges_read']} and {others['macro_gated_edges_write']} times")
    if per_event:
        if sorted(per_event) != list(range(events)):
            raise Failure(f"{path}: event lines for {len(per_event)} events, not for events 0 to {events - 1}")
        for event, counts in sorted(per_event.items()):
            missing = [kind for kind in KINDS if kind not in counts]
            if missing:
                raise Failure(f"{path}: event {event} has no line for {', '.join(missing)}")
        for kind in KINDS:
            summed = sum(counts[kind] for counts in per_event.values())
            if summed != totals[kind]:
                raise Failure(f"{path}: {kind} events add up to {summed}, the total line says {totals[kind]}")
    return totals, events, per_event


# The case and its need

def read_case(path):
    """Segments of the case, each with its configuration lines, words, repeat count and counters."""
    segments = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            fields = text.split()
            tag = fields[0]
            if tag == "s":
                segments.append(dict(reset=False, table={}, window=None, clusters=[], muons=[], repeat=1,
                                     counters=None))
                continue
            if not segments:
                raise Failure(f"{path}:{number}: a line before the first segment")
            segment = segments[-1]
            if tag == "r":
                segment["reset"] = True
            elif tag == "t":
                segment["table"][int(fields[1], 16)] = int(fields[2], 16)
            elif tag == "w":
                segment["window"] = int(fields[1], 16)
            elif tag == "c":
                segment["clusters"].append(int(fields[1], 16))
            elif tag == "m":
                segment["muons"].append(int(fields[1], 16))
            elif tag == "x":
                segment["repeat"] = int(fields[1], 16)
            elif tag == "n":
                segment["counters"] = tuple(int(value, 16) for value in fields[1:4])
            elif tag in ("W", "L"):
                raise Failure(f"{path}:{number}: a window or table write during an event; the need of such a "
                              "case depends on the write's timing and is not computed here")
            elif tag in ("h", "e", "v", "a", "T", "P", "G"):
                pass  # threshold, expected words, register traffic: no bearing on the macros
            else:
                raise Failure(f"{path}:{number}: unknown case line {text!r}")
    return segments


def event_need(state, clusters, muons):
    """Need of one event by kind, and its dropped and unmatched counts."""
    dropped_before = state.dropped
    event = state.fill(clusters)
    stored = len(event.slots)
    config = state.config
    search_reads = 0
    write_backs = 0
    unmatched = 0
    muon_objects = 0
    for word in muons:
        if mds.is_empty(word):
            continue
        muon_objects += 1
        factor = config.table[mds.field(word, 21, 5)][0]
        phi_depth = mds.propagate(mds.field(word, 0, 16), mds.word_phi(word), factor)
        for eta_bin, phi_bin in mds.neighbourhood(mds.word_eta(word), phi_depth):
            search_reads += sum((eta_bin, phi_bin, slot) in event.slots for slot in range(mds.SLOTS))
        key, deposit = state.search(event, word, config.window, config.table)
        if key is None:
            unmatched += 1
            continue
        write_backs += 1
        stored_word = event.slots[key]
        event.slots[key] = (stored_word & ~0xFFFF) | max(mds.cluster_energy(stored_word) - deposit, 0)
    rows = {mds.row_of(eta_bin, phi_bin) for eta_bin, phi_bin, _ in event.slots}
    need = dict(cluster_write=stored, search_read=search_reads, write_back=write_backs, readout_read=stored)
    # what the macros would see if reads were not masked by occupancy: every slot of the four banks
    # for each muon, and every slot of each row that the readout reads
    unmasked = dict(search_read=2 * mds.BANKS * muon_objects, readout_read=2 * mds.BANKS * len(rows))
    return need, unmasked, state.dropped - dropped_before, unmatched


def case_need(path):
    state = mds.Slice()
    needs = []
    unmasked_total = dict(search_read=0, readout_read=0)
    for index, segment in enumerate(read_case(path)):
        if segment["reset"]:
            state.reset()
        for entry, word in segment["table"].items():
            state.config.set_entry_word(entry, word)
        if segment["window"] is not None:
            state.config.window = segment["window"] & mds.WINDOW_MASK
        cluster_events, cluster_tail = mds.split_events(segment["clusters"])
        muon_events, muon_tail = mds.split_events(segment["muons"])
        if cluster_tail or muon_tail or len(cluster_events) != len(muon_events):
            raise Failure(f"{path}: segment {index} has {len(cluster_events)} cluster events and "
                          f"{len(muon_events)} muon events, or an unfinished one")
        dropped = unmatched = 0
        for _ in range(segment["repeat"]):
            for clusters, muons in zip(cluster_events, muon_events):
                need, unmasked, event_dropped, event_unmatched = event_need(state, clusters, muons)
                needs.append(need)
                for kind in unmasked:
                    unmasked_total[kind] += unmasked[kind]
                dropped += event_dropped
                unmatched += event_unmatched
        events = len(cluster_events) * segment["repeat"]
        if segment["counters"] is not None and segment["counters"] != (dropped, unmatched, events):
            raise Failure(f"{path}: segment {index}: the model gives dropped {dropped}, unmatched {unmatched}, "
                          f"events {events}, the case's counters {segment['counters']}")
    return needs, unmasked_total


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("log", help="log of a run of tb/mds_access_tb.sv")
    parser.add_argument("--case", default=os.path.join(ROOT, "tests", "cases", "workload.case"),
                        help="the case file that the run read")
    arguments = parser.parse_args()

    try:
        totals, events, per_event = read_log(arguments.log)
        needs, unmasked = case_need(arguments.case)
        if events != len(needs):
            raise Failure(f"the run has {events} events, the case {len(needs)} (a bench that does not take "
                          "+cases= reads tests/cases)")
        need_total = {kind: sum(need[kind] for need in needs) for kind in KINDS}

        print(f"macro clock openings, {arguments.log} against {arguments.case}, {events} events")
        print(f"{'kind':<14} {'openings':>9} {'need':>9} {'per event':>10} {'need/event':>11} {'excess':>7}"
              f" {'unmasked':>9}")
        for kind in KINDS:
            print(f"{kind:<14} {totals[kind]:>9} {need_total[kind]:>9} {totals[kind] / events:>10.2f}"
                  f" {need_total[kind] / events:>11.2f} {totals[kind] - need_total[kind]:>+7}"
                  f" {unmasked.get(kind, need_total[kind]):>9}")
        print("unmasked: the openings if reads were not masked by slot occupancy (8 slots a muon, 8 a row read)")

        short = [f"{kind}: {totals[kind]} openings, below the need of {need_total[kind]}"
                 for kind in KINDS if totals[kind] < need_total[kind]]
        for event, counts in sorted(per_event.items()):
            short.extend(f"event {event} {kind}: {counts[kind]} openings, below the need of {needs[event][kind]}"
                         for kind in KINDS if counts[kind] < needs[event][kind])
        if short:
            raise Failure("openings below the need: " + "; ".join(short[:6])
                          + (f" and {len(short) - 6} more" if len(short) > 6 else ""))

        excess = [kind for kind in KINDS if totals[kind] > need_total[kind]]
        if excess:
            print("macro_accesses: PASS, with openings beyond the need for " + ", ".join(excess))
        else:
            print("macro_accesses: PASS, openings equal the need for every kind"
                  + (" and event" if per_event else ""))
    except Failure as failure:
        print(f"macro_accesses: FAIL: {failure}")
        return 1
    except OSError as error:
        print(f"macro_accesses: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
