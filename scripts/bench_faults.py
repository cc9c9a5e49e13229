#!/usr/bin/env python3
"""Runs the testbench on copies of the RTL with one planted fault each; every copy must fail."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# Winner fields from the search to the update, and their widths
WINNER = [("valid", ""), ("empty", ""), ("last", ""), ("buffer", "[1:0] "), ("deposit", "[15:0] "), ("match", ""),
          ("bank", "[1:0] "), ("slot", ""), ("row", "[4:0] "), ("energy", "[15:0] ")]

# Each fault: a name, the RTL file that gets it, the text to find (exactly once) and its replacement,
# the run that must catch it, and a pattern of the failure message that the run must print.
FAULTS = [
    (
        "offer_remembered", "rtl/skid_buffer.sv",
        "  assign accept    = in_valid & in_ready;",
        "  logic offered;\n"
        "  always_ff @(posedge clk) offered <= ~reset & ~in_ready & (in_valid | offered);\n"
        "  assign accept    = (in_valid | offered) & in_ready;",
        "+test=events", r"BENCH FAIL events: event \d+ word \d+: expected",
    ),
    (
        "ready_cut_late", "rtl/skid_buffer.sv",
        "  assign in_ready  = ~spare_valid & ~reset;",
        "  logic reset_late;\n"
        "  always_ff @(posedge clk) reset_late <= reset;\n"
        "  assign in_ready  = ~spare_valid & ~reset_late;",
        "+test=compute_reset +seed=1", r"stream control output high just after rst_n fell",
    ),
    (
        "error_waits", "rtl/ahb_bridge.sv",
        "              if (!transfer_legal || compute_in_reset) begin",
        "              if (!transfer_legal) begin",
        "+test=compute_reset +seed=1", r"not answered with ERROR in the cycle after its address phase",
    ),
    (
        "slow_request", "rtl/ahb_bridge.sv",
        "  assign start_request = !compute_in_reset && !acknowledge_synced;",
        "  logic [4:0] slow;\n"
        "  always_ff @(posedge hclk) slow <= reset ? 5'd0 : slow + 5'd1;\n"
        "  assign start_request = !compute_in_reset && !acknowledge_synced && slow == 5'd0;",
        "+test=ahb +seed=4", r"not completed within 16 hclk cycles of its address phase",
    ),
    (
        "okay_in_reset", "rtl/ahb_bridge.sv",
        "          ACCESS: begin\n            if (compute_in_reset) begin\n              state <= ERROR_FIRST;",
        "          ACCESS: begin\n            if (compute_in_reset) begin\n              state <= IDLE;",
        "+test=compute_reset +seed=1", r"completed with OKAY \d+ hclk edges after rst_n fell",
    ),
    (
        "wait_in_fabric_reset", "rtl/ahb_bridge.sv",
        "  assign hreadyout = reset ? !recorded : ready_state && !recorded;",
        "  assign hreadyout = reset ? 1'b0 : ready_state && !recorded;",
        "+test=fabric_reset +seed=2", r"while hresetn is low and no transfer was taken",
    ),
    (
        "late_compute_release", "rtl/ahb_bridge.sv",
        "    .d    (compute_reset),",
        "    .d    (compute_reset_late),",
        "+test=compute_reset +seed=1", r"write at hclk edge 5 after rst_n rose answered ERROR",
    ),
    (
        "late_fabric_release", "rtl/ahb_bridge.sv",
        "    .d    (compute_reset),",
        "    .d    (compute_reset_late),",
        "+test=fabric_reset +seed=2", r"write at hclk edge 5 after hresetn rose answered ERROR",
    ),
    (
        "status_swapped", "rtl/config_regs.sv",
        "reset_seen, 4'd0, buffer_states}",
        "reset_seen, 4'd0, buffer_states[11:6], buffer_states[2:0], buffer_states[5:3]}",
        "+test=random +case=random_1 +seed=6", r"holds an illegal buffer state",
    ),
    (
        "filled_shown_searched", "rtl/config_regs.sv",
        "reset_seen, 4'd0, buffer_states}",
        "reset_seen, 4'd0, shown_states}",
        "+test=random +case=random_1 +seed=6", r"status [0-9a-f]+ during traffic: buffer \d reads state 3, outside",
    ),
    (
        "event_number_short", "rtl/event_control.sv",
        "      event_count <= event_count + 10'd1;",
        "      event_count <= event_count == 10'd999 ? 10'd0 : event_count + 10'd1;",
        "+test=events", r"BENCH FAIL events: event \d+ word 0: expected",
    ),
    (
        "stale_table_entry", "rtl/config_regs.sv",
        "  assign table_factor = table_entry[table_index][15:0];\n"
        "  assign table_deposit = table_entry[table_index][31:16];",
        "  logic [4:0] cached_index;\n"
        "  logic [31:0] cached_entry;\n"
        "  logic cached_valid;\n"
        "  logic [5:0] cache_age;\n"
        "  logic cache_hit;\n"
        "  always_ff @(posedge clk) cache_age <= reset ? 6'd0 : cache_age + 6'd1;\n"
        "  always_ff @(posedge clk) begin\n"
        "    if (reset) begin\n"
        "      cached_valid <= 1'b0;\n"
        "      cached_index <= '0;\n"
        "      cached_entry <= '0;\n"
        "    end else if (!$isunknown(table_index)\n"
        "                 && (!cached_valid || table_index != cached_index || cache_age == 6'd0)) begin\n"
        "      cached_valid <= 1'b1;\n"
        "      cached_index <= table_index;\n"
        "      cached_entry <= table_entry[table_index];\n"
        "    end\n"
        "  end\n"
        "  assign cache_hit = cached_valid && table_index == cached_index;\n"
        "  assign table_factor = cache_hit ? cached_entry[15:0] : table_entry[table_index][15:0];\n"
        "  assign table_deposit = cache_hit ? cached_entry[31:16] : table_entry[table_index][31:16];",
        "+test=midconfig", r"BENCH FAIL midconfig: segment 1 event \d+ \(\d+ words\) matches none of its outcomes",
    ),
    (
        "window_taken_afresh", "rtl/search.sv",
        "        .window           (reading[4] ? window_held : window),",
        "        .window           (window),",
        "+test=midconfig", r"BENCH FAIL midconfig: segment 0 event \d+ \(\d+ words\) matches none of its outcomes",
    ),
    (
        "events_counter_wraps", "rtl/config_regs.sv",
        "      event_count <= counter_next(event_count, events_write, write_data[15:0], count_event);",
        "      event_count <= events_write ? counter_next(event_count, events_write, write_data[15:0], count_event)\n"
        "                                  : event_count + {15'd0, count_event};",
        "+test=event_counter", r"BENCH FAIL event_counter: register 094: expected 0000ffff got",
    ),
    (
        "read_enable_reset", "rtl/bank_port.sv",
        "      read_enable <= '0;",
        "      read_enable <= muon_read ? muon_read_enable : readout_read_enable;",
        "+test=compute_reset +seed=1", r"BENCH FAIL \S+macro_access: macro read at clk edge \d+ of the compute reset",
    ),
    (
        "read_gate_test_enable", "rtl/bank_port.sv",
        "    .enable     (muon_read | readout_read),\n    .test_enable(scan_en),",
        "    .enable     (muon_read | readout_read),\n    .test_enable(~scan_en),",
        "+test=compute_reset +seed=1", r"BENCH FAIL \S+gate_check: test enable 1 while scan_en is 0",
    ),
    # One carry of one distance unit's squares, so the planted tree looks for that unit in its own name.
    (
        "square_carry_inverted", "rtl/carry_save_tree.sv",
        "        assign majority = (a & b) | (a & c) | (b & c);",
        "        logic planted;\n"
        "        initial begin\n"
        "          string path;\n"
        "          path = $sformatf(\"%m\");\n"
        "          planted = 1'b0;\n"
        "          for (int i = 0; i + 7 <= path.len(); i++) planted |= path.substr(i, i + 6) == \"unit[4]\";\n"
        "        end\n"
        "        assign majority = (a & (planted && level == 1 && group == 1 ? b ^ (WIDTH'(1) << 11) : b))\n"
        "                        | (a & c) | (b & c);",
        "+test=random +case=far_candidates +seed=11", r"BENCH FAIL random: event \d+ word \d+: expected",
    ),
    (
        "read_hold_on_writes", "rtl/config_regs.sv",
        "    .enable     (access & ~write),",
        "    .enable     (access),",
        "+test=ahb +seed=4", r"BENCH FAIL \S+hold_check: read holding register changed from",
    ),
    # The muon eleven cycles ahead writes at the edge of the read, which the macro model answers with
    # unknown energy bits. Two states give a wrong residual, and four states hold the readout.
    (
        "history_short_du4", "rtl/energy_update.sv",
        "  localparam int HISTORY = (DISTANCE_UNITS == 4) ? 10 : 9;",
        "  localparam int HISTORY = 9;",
        "+test=random +case=history_edge +seed=12",
        r"BENCH FAIL random: (event \d+ word \d+: expected|stalled: \d+ of \d+ events out)",
    ),
    # The same at the history's depth, 10 cycles with eight units and 11 with four, at set spacings
    (
        "history_short_du8", "rtl/energy_update.sv",
        "  localparam int HISTORY = (DISTANCE_UNITS == 4) ? 10 : 9;",
        "  localparam int HISTORY = (DISTANCE_UNITS == 4) ? 10 : 8;",
        "+test=random +case=history_depth_8 +seed=13",
        r"BENCH FAIL random: (event \d+ word \d+: expected|stalled: \d+ of \d+ events out)",
    ),
    (
        "history_short_du4_paced", "rtl/energy_update.sv",
        "  localparam int HISTORY = (DISTANCE_UNITS == 4) ? 10 : 9;",
        "  localparam int HISTORY = 9;",
        "+test=random +case=history_depth_4 +seed=14",
        r"BENCH FAIL random: (event \d+ word \d+: expected|stalled: \d+ of \d+ events out)",
    ),
    # The update a cycle later, as with four units, with the history of eight: the muon 11 cycles ahead
    # then writes at the edge of the read, which only the case's spacings of 11 reach.
    (
        "update_late", "rtl/mds.sv",
        "".join(f"    .{'winner_' + name:<15}(winner_{name}),\n" for name, _ in WINNER),
        "".join(f"    .{'winner_' + name:<15}(late_{name}),\n" for name, _ in WINNER),
        "+test=random +case=history_depth_8 +seed=13",
        r"BENCH FAIL random: (event \d+ word \d+: expected|stalled: \d+ of \d+ events out)",
    ),
]

# Faults of the zero-residual rule. The first two give back the compare of release 2.1, so a residual
# of 0 leaves at threshold 0. The third keeps the floored bit at 1 whatever the threshold, so a
# residual of 2 is lost at threshold 2.
FAULTS += [
    (
        "zero_residual_kept", "rtl/mds.sv",
        "    .threshold        ({threshold[15:1], threshold_floor}),",
        "    .threshold        (threshold),",
        "+test=extremes", r"BENCH FAIL extremes: event \d+ word \d+: expected [0-9a-f]+ got [0-9a-f]{14}0000",
    ),
    (
        "zero_residual_kept_after_reset", "rtl/mds.sv",
        "    .threshold        ({threshold[15:1], threshold_floor}),",
        "    .threshold        (threshold),",
        "+test=compute_reset +seed=1", r"BENCH FAIL compute_reset: event 0 word 0: expected c0+ got",
    ),
    (
        "threshold_bit0_forced", "rtl/mds.sv",
        "    .threshold        ({threshold[15:1], threshold_floor}),",
        "    .threshold        ({threshold[15:1], 1'b1}),",
        "+test=extremes", r"BENCH FAIL extremes: event \d+ word \d+: expected [0-9a-f]{14}0002 got",
    ),
]

# Faults of the clock gates of the registers that load on an enable, for the gate enable check bound
# into the slice. Each opens one gate or one kind of gate in cycles where its rule keeps it closed, and
# the check must name that gate. The occupancy, table, counter and readout number gates held open change
# only power. The window, threshold and buffer number registers load whatever stands at their inputs
# when their gates open, so the port bench can see those faults as well, and on the workload it sees
# the window and buffer number faults. Every fault runs on the slices with eight and four distance units.
def gate_message(gate):
    return r"BENCH FAIL \S+gate_enables\S*: " + gate + r" enable 1 at the clk edge of .* its rule gives 0"


GATE_FAULTS = [
    (
        "occupancy_every_bank", "rtl/cluster_writer.sv",
        "      assign bank_set = set & (c1_bank == 2'(k));",
        "      assign bank_set = set;",
        "+test=workload", gate_message(r"clusters\.buffer_bits\[\d\]\.bank_bits\[\d\]\.gate"),
    ),
    (
        "window_every_write", "rtl/config_regs.sv",
        "    .enable     (window_write | reset),",
        "    .enable     (write_access | reset),",
        "+test=workload", gate_message(r"registers\.window_gate"),
    ),
    (
        "threshold_open", "rtl/config_regs.sv",
        "    .enable     (threshold_write | reset),",
        "    .enable     (1'b1),",
        "+test=workload", gate_message(r"registers\.threshold_gate"),
    ),
    (
        "events_counter_open", "rtl/config_regs.sv",
        "    .enable     (count_event | events_write | reset),",
        "    .enable     (1'b1),",
        "+test=workload", gate_message(r"registers\.events_gate"),
    ),
    (
        "unmatched_counter_every_write", "rtl/config_regs.sv",
        "    .enable     (count_unmatched | unmatched_write | reset),",
        "    .enable     (count_unmatched | write_access | reset),",
        "+test=workload", gate_message(r"registers\.unmatched_gate"),
    ),
    (
        "readout_number_open", "rtl/readout.sv",
        "    .enable     (read_start),",
        "    .enable     (1'b1),",
        "+test=workload", gate_message(r"candidates\.number_gate"),
    ),
    (
        "buffer_number_open", "rtl/event_control.sv",
        "      .enable     (taken),",
        "      .enable     (1'b1),",
        "+test=workload", gate_message(r"events\.buffer\[\d\]\.number_gate"),
    ),
    (
        "buffer_number_in_reset", "rtl/event_control.sv",
        "      .enable     (taken),",
        "      .enable     (taken | reset),",
        "+test=compute_reset +seed=1", gate_message(r"events\.buffer\[\d\]\.number_gate"),
    ),
    (
        "table_open", "rtl/config_regs.sv",
        "    .enable     ((write_access & table_selected) | reset),",
        "    .enable     (1'b1),",
        "+test=workload", gate_message(r"registers\.table_gate"),
    ),
]
GATE_FAULTS += [(name + "_du4", *rest) for name, *rest in GATE_FAULTS]

# A fault that only the slice with four distance units, the inside checks or muons at set spacings can
# show runs on that top, the others on the first.
TOPS = {
    "window_taken_afresh": "mds_du4_tb",
    "read_enable_reset": "mds_inside_tb",
    "read_gate_test_enable": "mds_inside_tb",
    "read_hold_on_writes": "mds_inside_tb",
    "history_short_du4": "mds_du4_tb",
    "history_short_du8": "mds_paced_tb",
    "history_short_du4_paced": "mds_paced_du4_tb",
    "update_late": "mds_paced_tb",
}
TOPS.update({name: "mds_inside_du4_tb" if name.endswith("_du4") else "mds_inside_tb" for name, *_ in GATE_FAULTS})

# The tops with the checks bound inside the slice wrap a top of each size and need the checks' files.
INSIDE_CHECKS = ["tb/mds_checks.sv", "tb/mds_read_hold_check.sv", "tb/mds_gate_check.sv"]
NEEDS = {
    "mds_inside_tb": INSIDE_CHECKS + ["tb/mds_tb.sv"],
    "mds_inside_du4_tb": INSIDE_CHECKS + ["tb/mds_du4_tb.sv"],
}
# The paced top with four distance units sets the parameter of the paced top.
NEEDS["mds_paced_du4_tb"] = ["tb/mds_paced_tb.sv"]

# A late release needs two more synchronizers in front of the bridge's own.
EXTRA = {
    "late_compute_release": (
        "  logic acknowledge_synced;\n",
        "  logic acknowledge_synced;\n"
        "  logic compute_reset_slow;\n"
        "  logic compute_reset_late;\n"
        "  synchronizer #(.RESET_VALUE(1'b1)) slow_first (.clk(hclk), .reset(reset), .d(compute_reset),\n"
        "    .q(compute_reset_slow));\n"
        "  synchronizer #(.RESET_VALUE(1'b1)) slow_second (.clk(hclk), .reset(reset), .d(compute_reset_slow),\n"
        "    .q(compute_reset_late));\n",
    ),
    "filled_shown_searched": (
        "  logic [31:0] register_value;\n",
        "  logic [31:0] register_value;\n"
        "  logic [11:0] shown_states;\n"
        "  always_comb begin\n"
        "    for (int n = 0; n < 4; n++) begin\n"
        "      shown_states[3*n +: 3] = buffer_states[3*n +: 3] == 3'd2 ? 3'd3 : buffer_states[3*n +: 3];\n"
        "    end\n"
        "  end\n",
    ),
}
EXTRA["late_fabric_release"] = EXTRA["late_compute_release"]
EXTRA["update_late"] = (
    "  // Update\n",
    "".join(f"  logic {width}late_{name};\n" for name, width in WINNER)
    + "  always_ff @(posedge clk) begin\n"
    + "".join(f"    late_{name} <= winner_{name};\n" for name, _ in WINNER)
    + "    if (reset) late_valid <= 1'b0;\n"
    + "  end\n\n"
    + "  // Update\n",
)


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        raise ValueError(f"{what} is not exactly once in the file")
    return text.replace(old, new)


def plant(source, name, old, new):
    text = replace_once(source.read_text(), old, new, f"{name}: the text to replace")
    if name in EXTRA:
        text = replace_once(text, *EXTRA[name], f"{name}: the place of its declarations")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="the design, models and bench, as the simulator takes them")
    parser.add_argument("--tops", nargs="+", required=True,
                        help="bench tops, one module a file and named after it; the first is the default")
    parser.add_argument("--simulator", required=True,
                        help="command that compiles and runs the files at once, with {top} for the top's name")
    parser.add_argument("--period", required=True, help="clk period in ns, as the runs get it")
    parser.add_argument("--work", default="build/tb/faults")
    parser.add_argument("--only", help="run only the faults whose names contain this text")
    parser.add_argument("--set", choices=["bench", "gates"], default="bench",
                        help="the port bench's faults, or the clock gate faults for the gate enable check")
    parser.add_argument("--root", default="", help="folder of the copy that the files lie in")
    args = parser.parse_args()

    if "{top}" not in args.simulator:
        parser.error("the simulator command has no {top}")
    work = Path(args.work)
    tops = {Path(file).stem: file for file in args.tops}
    failures = 0
    for name, path, pattern, replacement, run, message in (GATE_FAULTS if args.set == "gates" else FAULTS):
        if args.only and args.only not in name:
            continue
        path = os.path.join(args.root, path)
        folder = work / name
        folder.mkdir(parents=True, exist_ok=True)
        if path not in args.files:
            print(f"{name}: FAIL, {path} is not among the files")
            failures += 1
            continue
        try:
            copy = folder / Path(path).name
            copy.write_text(plant(Path(path), name, pattern, replacement))
        except (OSError, ValueError) as error:
            print(f"{name}: FAIL, {error}")
            failures += 1
            continue

        top = TOPS.get(name, Path(args.tops[0]).stem)
        if top not in tops:
            print(f"{name}: FAIL, its top {top} is not among the tops")
            failures += 1
            continue
        needs = [os.path.join(args.root, file) for file in NEEDS.get(top, [])]
        files = [str(copy) if file == path else file for file in args.files] + needs + [tops[top]]
        simulator = shlex.split(args.simulator.replace("{top}", top))
        command = simulator + files + shlex.split(run) + [f"+period_ns={args.period}"]
        log = folder / "run.log"
        with open(log, "w") as handle:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, check=False)
        output = log.read_text()
        caught = re.search(message, output)
        passed = re.search(r"^BENCH PASS$", output, flags=re.M) and "BENCH FAIL" not in output
        # The gate check must name only the planted gate; its closing count of the gates is no other reason.
        others = [line for line in output.splitlines() if args.set == "gates" and "BENCH FAIL" in line
                  and "gate_enables" in line and not re.search(message, line)
                  and not re.search(r"gate_enables: \d+ gates opened against their rules", line)]
        if caught and others:
            other = others[0][others[0].find("BENCH FAIL"):]
            print(f"{name}: FAIL, {run} on {top} also failed for another reason: {other[:140]} ({log})")
            failures += 1
        elif caught:
            line = next(line for line in output.splitlines() if re.search(message, line))
            line = line[line.find("BENCH FAIL"):] if "BENCH FAIL" in line else line.strip()
            print(f"{name}: caught by {run} on {top}: {line[:140]}")
        elif passed:
            print(f"{name}: FAIL, {run} passed on the faulty copy on {top} ({log})")
            failures += 1
        else:
            lines = [line for line in output.splitlines() if "BENCH FAIL" in line or "rror" in line]
            reason = lines[0] if lines else "no verdict"
            print(f"{name}: FAIL, {run} failed for another reason: {reason.strip()[:140]} ({log})")
            failures += 1

    if failures:
        print(f"bench faults: {failures} not caught as planted")
        return 1
    print("bench faults: every planted fault is caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
