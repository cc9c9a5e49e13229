# Simulation: the testbench in Verilator as sign-off builds and runs it, and short Poppy runs

SIM_DIR ?= build/tb
SIM_THREADS ?= 2
SIM_SEEDS ?= 1 2 3

# Design files, runs and clock period come from design.json, so these targets run what sign-off runs.
DESIGN_JSON ?= design.json
TB ?= tb
SIM_JSON = python3 -c 'import json; design = json.load(open("$(DESIGN_JSON)")); print($(1))'
SIM_RTL := $(shell $(call SIM_JSON," ".join(design["files"])))
SIM_PERIOD := $(shell $(call SIM_JSON,design["clocks"][0]["period_ns"]))
SIM_MODELS := rtl/models/fakeregfile_128x64.sv $(TB)/ICGx1_ASAP7_75t_R.sv
SIM_BENCH := $(TB)/mds_bench.sv
SIM_CASES := $(wildcard tests/cases/*.case)
# Plusargs added to every own run; the patched copy of a change names its cases here.
SIM_PLUSARGS ?=

# Split functions and -O1, as sign-off builds the bench, keep the C++ compile of the flat slice
# near a minute and a half; Verilator's own -Os takes about ten.
SIM_OPT ?= -O1
VERILATOR_BUILD = verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) \
	--output-split-cfuncs 1000 --output-groups 2 -MAKEFLAGS "OPT_FAST=$(SIM_OPT) OPT_GLOBAL=$(SIM_OPT)"

POPPY_SIM = poppy sim --threads 1 --build-threads $(SIM_THREADS) --top mds_tb $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(TB)/mds_tb.sv

# One run a line of the runs file (the third argument); a run passes when its last line of its own is
# BENCH PASS and nothing failed. Verilator's closing lines start with "- " and are skipped.
define SIM_RUN_ALL
	@mkdir -p $(2); status=0; \
	while IFS= read -r run; do \
	  name=$$(echo "$$run" | sed 's/ +cases=[^ ]*//; s/^+//; s/ +/,/g'); \
	  start=$$(date +%s%N); \
	  $(1) $$run $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD) > $(2)/$$name.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(2)/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' $(2)/$$name.log; then verdict=pass; \
	  else verdict=FAIL; status=1; fi; \
	  figure=$$(sed -n 's/^FIGURE cycles_per_event //p' $(2)/$$name.log); \
	  printf '%-48s %-4s %6d ms %s\n' "$$name" $$verdict $$milliseconds "$${figure:+cycles_per_event $$figure}"; \
	  [ $$verdict = pass ] || grep -m 3 'BENCH FAIL\|%Error\|%Fatal' $(2)/$$name.log; \
	done < $(3); \
	exit $$status
endef

# Poppy ends with its own summary, so only failures and the pass line are looked for.
define SIM_CHECK_LOG
	@if grep -q 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1); then echo "$(1): pass"; \
	else echo "$(1): FAIL"; grep -m 5 'BENCH FAIL\|rror' $(1); exit 1; fi
endef

.PHONY: sim sim-du4 sim-random sim-4state sim-cases

$(SIM_DIR)/runs.txt: $(DESIGN_JSON)
	@mkdir -p $(SIM_DIR)
	@$(call SIM_JSON,"\n".join(design["bench"]["plusargs"])) > $@
	@test -s $@ || { echo "design.json lists no bench runs"; exit 1; }

$(SIM_DIR)/verilator/Vmds_tb: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(TB)/mds_tb.sv
	@mkdir -p $(SIM_DIR)
	$(VERILATOR_BUILD) --top-module mds_tb -Mdir $(SIM_DIR)/verilator $^ > $(SIM_DIR)/verilator.log 2>&1 \
	    || { grep -A3 '%Error' $(SIM_DIR)/verilator.log | head -40; exit 1; }

sim: $(SIM_DIR)/verilator/Vmds_tb $(SIM_DIR)/runs.txt $(SIM_CASES)
	$(call SIM_RUN_ALL,$(SIM_DIR)/verilator/Vmds_tb,$(SIM_DIR)/logs,$(SIM_DIR)/runs.txt)

# The second top builds the slice with DISTANCE_UNITS = 4; the bench itself is the same. Its
# twelve runs go on Poppy (POPPY_RUN_ALL below), in about 20 s, where one Verilator build of this
# top took 9 to 13 minutes in CI.
sim-du4: $(SIM_DIR)/runs.txt $(SIM_CASES)
	@sed 's/^/mds_du4_tb /' $(SIM_DIR)/runs.txt > $(SIM_DIR)/runs_du4.txt
	$(call POPPY_RUN_ALL,$(SIM_DIR)/runs_du4.txt,$(SIM_DIR)/logs_du4)

# The events counter saturates only after 65,535 events, more than sign-off's time for the bench
# allows, so this run of the same bench is not among design.json's runs.
.PHONY: sim-long
sim-long: $(SIM_DIR)/verilator/Vmds_tb $(SIM_CASES)
	@mkdir -p $(SIM_DIR)
	@echo "+test=event_counter" > $(SIM_DIR)/long_runs.txt
	$(call SIM_RUN_ALL,$(SIM_DIR)/verilator/Vmds_tb,$(SIM_DIR)/logs_long,$(SIM_DIR)/long_runs.txt)

# Every flop and memory of the slice starts from a random state in two-state simulation, checked
# against a four-state run; the bench's own power-up reset must bring it to order.
sim-random: $(SIM_CASES)
	@mkdir -p $(SIM_DIR)/poppy
	@for seed in $(SIM_SEEDS); do \
	  log=$(SIM_DIR)/poppy/random_$$seed.log; \
	  $(POPPY_SIM) --two-state=random:$$seed --two-state-module mds --seed $$seed \
	      +test=both_resets +seed=$$seed $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then echo "$$log: pass"; \
	  else echo "$$log: FAIL"; grep -m 5 'BENCH FAIL\|rror' $$log; exit 1; fi; \
	done

# Four states from time zero; the bench fails on any unknown control output once its first reset
# has acted (cluster_ready, muon_ready, candidate_valid, hreadyout, hresp).
sim-4state: $(SIM_CASES)
	@mkdir -p $(SIM_DIR)/poppy
	$(POPPY_SIM) --seed 1 +test=events $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/poppy/four_state.log 2>&1 \
	    || { grep -m 5 'BENCH FAIL\|rror' $(SIM_DIR)/poppy/four_state.log; exit 1; }
	$(call SIM_CHECK_LOG,$(SIM_DIR)/poppy/four_state.log)

# The bench on copies of the RTL with one planted fault each; every copy must fail the run that covers
# it, with that check's own message. The script puts the top of each fault's run in place of {top}.
# A change's patched copy gives its folder (SIM_ROOT).
SIM_ROOT ?=
BENCH_FAULTS = python3 scripts/bench_faults.py --period $(SIM_PERIOD) $(if $(SIM_ROOT),--root $(SIM_ROOT)) \
	--simulator "poppy sim --threads 1 --build-threads $(SIM_THREADS) --top {top} --seed 1 $(SIM_PLUSARGS)"

.PHONY: sim-bench-fail
sim-bench-fail: $(SIM_CASES)
	$(BENCH_FAULTS) --work $(SIM_DIR)/faults $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) \
	    --tops $(TB)/mds_tb.sv $(TB)/mds_du4_tb.sv $(TB)/mds_inside_tb.sv \
	    $(TB)/mds_paced_tb.sv $(TB)/mds_paced_du4_tb.sv

# Own runs with the checks bound inside the slice, which sign-off's bench may not reach: no macro
# access once the compute reset has held a clock edge, every clock gate's test enable on scan_en,
# the counters' write rule, a read holding register that only reads load, and the enable of each
# gate of a register that loads on a write, a count or an event's start, cycle by cycle. Each run
# goes on the slices with eight and four distance units. The planted faults above show the macro,
# gate and read holding checks failing, and check-gates-fail below the gate enable check.
INSIDE_RUNS := +test=compute_reset+seed=1 +test=both_resets+seed=3 +test=workload +test=random+case=random_1+seed=6 \
    +test=midconfig
INSIDE_TOPS := mds_inside_tb mds_inside_du4_tb

.PHONY: check-inside
check-inside: $(SIM_CASES)
	@mkdir -p $(SIM_DIR)/inside
	@for top in $(INSIDE_TOPS); do for run in $(INSIDE_RUNS); do echo "$$top $$run" | sed 's/+/ +/g'; done; done \
	    > $(SIM_DIR)/inside/runs.txt
	$(call POPPY_RUN_ALL,$(SIM_DIR)/inside/runs.txt,$(SIM_DIR)/inside)

# The gate enable check on copies of the RTL whose gates open where their rules keep them shut, on
# both sizes of the slice. Each copy must fail naming its planted gate and no other.
.PHONY: check-gates-fail
check-gates-fail: $(SIM_CASES)
	$(BENCH_FAULTS) --set gates --work $(SIM_DIR)/gate_faults $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) \
	    --tops $(TB)/mds_inside_tb.sv $(TB)/mds_inside_du4_tb.sv

# The case files are generated; this rewrites them and shows any difference from the checkout.
sim-cases:
	python3 model/gen_cases.py
	git diff --stat -- tests/cases

# Four states on the layout's netlist, from time zero, with the kit cell models that the scan
# check writes; the bench's own check fails on any unknown control output after reset.
SIM_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final/mds.v) $(FLOW_DIR)/5_place.v)
SIM_CELLS := $(CHECKS_DIR)/scan/cells.v
POPPY_NETLIST_SIM = poppy sim --threads 1 --build-threads $(SIM_THREADS) --top mds_tb -nospecify \
	$(SIM_CELLS) rtl/models/fakeregfile_128x64.sv $(SIM_BENCH) $(TB)/mds_tb.sv

.PHONY: sim-4state-netlist sim-4state-netlist-fail
sim-4state-netlist: check-scan
	@mkdir -p $(SIM_DIR)/netlist
	$(POPPY_NETLIST_SIM) $(SIM_NETLIST) --seed 1 +test=events $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD) \
	    > $(SIM_DIR)/netlist/four_state.log 2>&1 || { grep -m 5 'BENCH FAIL\|rror' $(SIM_DIR)/netlist/four_state.log; exit 1; }
	$(call SIM_CHECK_LOG,$(SIM_DIR)/netlist/four_state.log)

# The same run on a copy whose cluster_ready is left undriven must fail.
sim-4state-netlist-fail: check-scan
	@mkdir -p $(SIM_DIR)/netlist
	@perl -pe 's/\.Y\(cluster_ready\)\)/.Y(cluster_ready_cut))/' $(SIM_NETLIST) > $(SIM_DIR)/netlist/cut.v
	@! cmp -s $(SIM_NETLIST) $(SIM_DIR)/netlist/cut.v || { echo "sim-4state-netlist-fail: nothing to cut"; exit 1; }
	@$(POPPY_NETLIST_SIM) $(SIM_DIR)/netlist/cut.v --seed 1 +test=events $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD) \
	    > $(SIM_DIR)/netlist/cut.log 2>&1; \
	if grep -q 'BENCH PASS' $(SIM_DIR)/netlist/cut.log && ! grep -q 'BENCH FAIL' $(SIM_DIR)/netlist/cut.log; then \
	    echo "sim-4state-netlist-fail: the cut netlist passed"; exit 1; fi
	@grep -q 'unknown stream control output' $(SIM_DIR)/netlist/cut.log \
	    || { echo "sim-4state-netlist-fail: failed for another reason"; tail -5 $(SIM_DIR)/netlist/cut.log; exit 1; }
	@echo "sim-4state-netlist-fail: the cut netlist fails as it must"

# Runs on Poppy, one a line of a runs file: the name of the top (mds_tb, mds_du4_tb, mds_inside_tb and
# mds_inside_du4_tb with the inside checks bound, or mds_paced_tb and mds_paced_du4_tb, which take each
# muon at the spacing its word gives), then the plusargs. A run passes when it prints BENCH PASS alone
# on a line and no BENCH FAIL, since the inside checks and the paced tops print after BENCH PASS.
INSIDE_CHECKS := $(TB)/mds_checks.sv+$(TB)/mds_read_hold_check.sv+$(TB)/mds_gate_check.sv
POPPY_TOPS := mds_tb:$(TB)/mds_tb.sv mds_du4_tb:$(TB)/mds_du4_tb.sv \
    mds_inside_tb:$(INSIDE_CHECKS)+$(TB)/mds_tb.sv+$(TB)/mds_inside_tb.sv \
    mds_inside_du4_tb:$(INSIDE_CHECKS)+$(TB)/mds_du4_tb.sv+$(TB)/mds_inside_du4_tb.sv \
    mds_paced_tb:$(TB)/mds_paced_tb.sv mds_paced_du4_tb:$(TB)/mds_paced_tb.sv+$(TB)/mds_paced_du4_tb.sv
define POPPY_RUN_ALL
	@mkdir -p $(2); status=0; \
	test -s $(1) || { echo "$(1) lists no run"; exit 1; }; \
	while read -r top arguments; do \
	  files=$$(for entry in $(POPPY_TOPS); do [ "$${entry%%:*}" = "$$top" ] && echo "$${entry#*:}" | tr + ' '; done); \
	  if [ -z "$$files" ]; then echo "$(1): $$top is no known top"; status=1; continue; fi; \
	  name=$$top,$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); log=$(2)/$$name.log; \
	  start=$$(date +%s%N); \
	  poppy sim --threads 1 --build-threads $(SIM_THREADS) --top $$top --seed 1 $(SIM_RTL) $(SIM_MODELS) \
	      $(SIM_BENCH) $$files $$arguments $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict=FAIL; status=1; fi; \
	  figure=$$(sed -n 's/^FIGURE cycles_per_event //p' $$log); \
	  gates=$$(sed -n 's/^FIGURE gate_cycles //p' $$log); \
	  printf '%-56s %-4s %6d ms %s%s\n' "$$name" $$verdict $$milliseconds "$${figure:+cycles_per_event $$figure }" \
	      "$${gates:+gate_cycles $$gates}"; \
	  [ $$verdict = pass ] || grep -m 3 'BENCH FAIL\|rror' $$log; \
	done < $(1); \
	exit $$status
endef

# Runs beyond design.json's twelve, one a line of tests/extra_runs.txt
SIM_EXTRA_RUNS := tests/extra_runs.txt

.PHONY: sim-extra
sim-extra: $(SIM_EXTRA_RUNS) $(SIM_CASES)
	@mkdir -p $(SIM_DIR)/extra
	@grep -v '^#' $(SIM_EXTRA_RUNS) | grep . > $(SIM_DIR)/extra/runs.txt || true
	$(call POPPY_RUN_ALL,$(SIM_DIR)/extra/runs.txt,$(SIM_DIR)/extra)

# Port activity of the workload run, for the layout's power estimates. The window starts after reset
# and configuration.
$(POWER_VCD): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(TB)/mds_tb.sv tb/mds_ports_tb.sv tests/cases/workload.case
	@mkdir -p $(@D)
	poppy sim --threads 1 --build-threads $(SIM_THREADS) --top mds_ports_tb --seed 1 $(SIM_RTL) $(SIM_MODELS) \
	    $(SIM_BENCH) $(TB)/mds_tb.sv tb/mds_ports_tb.sv +test=workload +period_ns=$(SIM_PERIOD) +vcd=$@ \
	    +vcd_from_ns=2000 > $(@D)/workload.log 2>&1 || { rm -f $@; tail -5 $(@D)/workload.log; exit 1; }
	$(call SIM_CHECK_LOG,$(@D)/workload.log)

# Macro clock openings by kind (cluster write, search read, write-back, readout read) on a run of the
# bench top that counts them inside the slice, against the function's need from the case through the
# model. The run reads ACCESS_TEST's case from the folder that SIM_PLUSARGS names with +cases=, else
# from tests/cases; the typical-occupancy workload is SIM_PLUSARGS=+cases=tests/cases/typical.
ACCESS_TEST ?= workload
ACCESS_CASES ?= $(or $(patsubst +cases=%,%,$(filter +cases=%,$(SIM_PLUSARGS))),tests/cases)
ACCESS_DIR = $(SIM_DIR)/access
ACCESS_NAME = $(ACCESS_TEST)$(if $(filter-out tests/cases,$(ACCESS_CASES)),_$(subst /,_,$(ACCESS_CASES)))
ACCESS_LOG = $(ACCESS_DIR)/$(ACCESS_NAME).log
MACRO_ACCESSES = python3 scripts/macro_accesses.py --case $(ACCESS_CASES)/$(ACCESS_TEST).case

.PHONY: macro-accesses macro-accesses-fail
macro-accesses: $(ACCESS_CASES)/$(ACCESS_TEST).case
	@mkdir -p $(ACCESS_DIR)
	@poppy sim --threads 1 --build-threads $(SIM_THREADS) --top mds_access_tb --seed 1 $(SIM_RTL) $(SIM_MODELS) \
	    $(SIM_BENCH) $(TB)/mds_tb.sv tb/mds_access_tb.sv +test=$(ACCESS_TEST) $(SIM_PLUSARGS) +period_ns=$(SIM_PERIOD) \
	    > $(ACCESS_LOG) 2>&1 || { grep -m 5 'BENCH FAIL\|rror' $(ACCESS_LOG); exit 1; }
	$(MACRO_ACCESSES) $(ACCESS_LOG)

# The same log with one cluster write taken out of its first event, of the total and of the gated
# write edges must fail for that reason.
macro-accesses-fail: macro-accesses
	@perl -pe 'if (!$$done && s/^(FIGURE macro_openings_event\d+_cluster_write )([1-9]\d*)$$/$$1.($$2-1)/e) { $$done = 1 } \
	    s/^(FIGURE macro_(openings_cluster_write|gated_edges_write) )([1-9]\d*)$$/$$1.($$3-1)/e' \
	    $(ACCESS_LOG) > $(ACCESS_DIR)/$(ACCESS_NAME)_write_taken.log
	@test $$(diff $(ACCESS_LOG) $(ACCESS_DIR)/$(ACCESS_NAME)_write_taken.log | grep -c '^>') -eq 3 \
	    || { echo "macro-accesses-fail: no cluster write to take out of $(ACCESS_LOG)"; exit 1; }
	@if $(MACRO_ACCESSES) $(ACCESS_DIR)/$(ACCESS_NAME)_write_taken.log > $(ACCESS_DIR)/$(ACCESS_NAME)_write_taken.out 2>&1; then \
	    echo "macro-accesses-fail: the log with one cluster write less passed"; exit 1; fi
	@grep -q '^macro_accesses: FAIL: openings below the need: cluster_write: ' $(ACCESS_DIR)/$(ACCESS_NAME)_write_taken.out \
	    || { echo "macro-accesses-fail: failed for another reason"; cat $(ACCESS_DIR)/$(ACCESS_NAME)_write_taken.out; exit 1; }
	@grep '^macro_accesses: FAIL' $(ACCESS_DIR)/$(ACCESS_NAME)_write_taken.out
	@echo "macro-accesses-fail: the log with one cluster write less fails as it must"

# The AHB slave under hresetn, on a top of its own with hready taken from the slave's hreadyout: a
# power-up whose record of an address phase taken in reset starts at 1, a second fall of hresetn
# before the slave leaves reset, and a write and a read behind a write cut by a fall just before the
# edge that raises the request, with the request flop taking the fall 30 ps after the rest of the
# slice. cut_write_cleared cuts a write whose master takes hwdata to 0 at the fall. power_on_held
# starts from the same record at 1 with both pins low from time zero and held for 20 hclk cycles,
# once with the first hclk edge at 1250 ps. Each run goes on the slices with eight and four distance
# units and must end with BENCH PASS alone and no BENCH FAIL.
FABRIC_RESET_RUNS := +test=power_up_record+fall_ps=10 +test=power_up_record+fall_ps=30 \
    +test=power_up_record+fall_ps=60 +test=power_up_record+seed=2 +test=power_up_record+seed=3 \
    +test=second_fall+seed=1 +test=second_fall+seed=2 +test=cut_write+seed=1 +test=cut_write+seed=2 \
    +test=cut_read+seed=1 +test=cut_read+seed=2 +test=cut_write_cleared+seed=1 +test=power_on_held+seed=1 \
    +test=power_on_held+seed=2+hclk_phase_ps=1250
FABRIC_RESET_UNITS := 8 4
FABRIC_RESET_FILES = $(addprefix $(1),$(SIM_RTL) rtl/models/fakeregfile_128x64.sv) $(TB)/ICGx1_ASAP7_75t_R.sv \
    $(TB)/mds_fabric_reset_tb.sv

# The same runs on the RTL of 1376432, whose bridge kept that record across a fall of hresetn and let
# the request and the held registers take the fabric reset through different cones. Each run must
# fail with its test's message below; besides it only the summary line and a wait or ERROR seen after
# the release may show. cut_write_cleared is left out, since that bridge never takes hwdata after a
# fall, and so is power_on_held, which goes on the copy below.
FABRIC_RESET_BEFORE := 1376432
FABRIC_RESET_OLD := $(SIM_DIR)/fabric_reset_old
FABRIC_RESET_FAIL_RUNS := $(filter-out +test=cut_write_cleared% +test=power_on_held%,$(FABRIC_RESET_RUNS))
FABRIC_RESET_MESSAGE_power_up_record := hreadyout 0 hresp 0 [0-9]+ ps after hresetn fell at power-up, expected 1 and 0
FABRIC_RESET_MESSAGE_second_fall := hreadyout 0 hresp 0 [0-9]+ ps after the second fall of hresetn
FABRIC_RESET_MESSAGE_cut_write := threshold reads 00001111 after a write of 00002222 to the threshold cut by hresetn
FABRIC_RESET_MESSAGE_cut_read := [1-9][0-9]* write accesses on the compute side after a read of the threshold cut by \
    hresetn [0-9]+ ps before its edge, expected none
FABRIC_RESET_AFTER_RELEASE := hreadyout [01x] hresp [01x] [0-9]+ ps after the release

# power_on_held on the RTL of 446b3e4, where nothing cleared the record or its qualifier
# taken_while_low while hresetn was low from power-on, with both set to 1 at the start. Each run must
# fail with the message below, under the same rule.
FABRIC_RESET_HELD_BEFORE := 446b3e4
FABRIC_RESET_HELD_OLD := $(SIM_DIR)/fabric_reset_held_old
FABRIC_RESET_HELD_RUNS := $(filter +test=power_on_held%,$(FABRIC_RESET_RUNS))
FABRIC_RESET_HELD_DEFINES := +define+RECORD_QUALIFIER=taken_while_low
FABRIC_RESET_MESSAGE_power_on_held := hreadyout 0 hresp 0 [0-9]+ ps after power-on with hresetn held low, expected 1 and 0

# power_on_held again on a copy of the current RTL whose record reaches the outputs without the
# pin's mask, which must fail the same way.
FABRIC_RESET_NO_MASK := $(SIM_DIR)/fabric_reset_no_mask
FABRIC_RESET_MASK_LINE := assign recorded = reset_transfer & hresetn;

# Runs of the top on the RTL under the first argument, logs in the second, runs in the third; with
# fail as the fourth, each run must fail as above. The fifth holds defines for that RTL. A run that
# has not ended after five minutes fails.
define FABRIC_RESET_RUN_ALL
	@mkdir -p $(2); status=0; \
	$(foreach test,power_up_record power_on_held second_fall cut_write cut_read,message_$(test)='$(FABRIC_RESET_MESSAGE_$(test))';) \
	for units in $(FABRIC_RESET_UNITS); do for run in $(3); do \
	  test=$$(echo "$$run" | sed 's/^+test=\([a-z_]*\).*/\1/'); \
	  name=du$$units,$$(echo "$$run" | sed 's/^+//; s/+/,/g'); log=$(2)/$$name.log; \
	  start=$$(date +%s%N); \
	  timeout 300 poppy sim --threads 1 --build-threads $(SIM_THREADS) --top mds_fabric_reset_tb --seed 1 \
	      -G DISTANCE_UNITS=$$units $(5) $(call FABRIC_RESET_FILES,$(1)) $$(echo "$$run" | sed 's/+/ +/g') $(SIM_PLUSARGS) \
	      +period_ns=$(SIM_PERIOD) > $$log 2>&1 < /dev/null; \
	  code=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  passed=0; \
	  if [ $$code -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then passed=1; fi; \
	  if [ "$(4)" != fail ]; then \
	    if [ $$passed = 1 ]; then verdict=pass; else verdict=FAIL; status=1; fi; \
	  else \
	    message=message_$$test; \
	    if [ $$passed = 1 ]; then verdict=PASSED; status=1; \
	    elif [ -z "$${!message:-}" ] || ! grep -Eq "$${!message}" $$log \
	        || grep 'BENCH FAIL' $$log | grep -Ev "$${!message}|$(FABRIC_RESET_AFTER_RELEASE)|: [0-9]+ errors$$" | grep -q .; then \
	      verdict=OTHER; status=1; \
	    else verdict=fails; fi; \
	  fi; \
	  printf '%-48s %-6s %6d ms\n' "$$name" $$verdict $$milliseconds; \
	  if [ "$(4)" = fail ] && [ $$verdict = fails ]; then grep -m 1 -E "$${!message}" $$log | sed 's/^/    /'; \
	  elif [ $$verdict != pass ]; then grep -m 3 'BENCH FAIL\|rror' $$log | sed 's/^/    /'; \
	    [ $$code -eq 124 ] && echo "    no end within 300 s"; fi; \
	done; done; \
	exit $$status
endef

.PHONY: sim-fabric-reset sim-fabric-reset-fail
sim-fabric-reset:
	$(call FABRIC_RESET_RUN_ALL,,$(SIM_DIR)/fabric_reset,$(FABRIC_RESET_RUNS))

sim-fabric-reset-fail:
	@rm -rf $(FABRIC_RESET_OLD) && mkdir -p $(FABRIC_RESET_OLD)
	@git archive $(FABRIC_RESET_BEFORE) rtl | tar -x -C $(FABRIC_RESET_OLD)
	@! cmp -s rtl/ahb_bridge.sv $(FABRIC_RESET_OLD)/rtl/ahb_bridge.sv \
	    || { echo "sim-fabric-reset-fail: the copy has the current bridge"; exit 1; }
	$(call FABRIC_RESET_RUN_ALL,$(FABRIC_RESET_OLD)/,$(SIM_DIR)/fabric_reset_fail,$(FABRIC_RESET_FAIL_RUNS),fail)
	@rm -rf $(FABRIC_RESET_HELD_OLD) && mkdir -p $(FABRIC_RESET_HELD_OLD)
	@git archive $(FABRIC_RESET_HELD_BEFORE) rtl | tar -x -C $(FABRIC_RESET_HELD_OLD)
	@! cmp -s rtl/ahb_bridge.sv $(FABRIC_RESET_HELD_OLD)/rtl/ahb_bridge.sv \
	    || { echo "sim-fabric-reset-fail: the copy of $(FABRIC_RESET_HELD_BEFORE) has the current bridge"; exit 1; }
	$(call FABRIC_RESET_RUN_ALL,$(FABRIC_RESET_HELD_OLD)/,$(SIM_DIR)/fabric_reset_held_fail,$(FABRIC_RESET_HELD_RUNS),fail,$(FABRIC_RESET_HELD_DEFINES))
	@rm -rf $(FABRIC_RESET_NO_MASK) && mkdir -p $(FABRIC_RESET_NO_MASK)
	@cp -r rtl $(FABRIC_RESET_NO_MASK)/
	@sed -i 's/$(FABRIC_RESET_MASK_LINE)/assign recorded = reset_transfer;/' $(FABRIC_RESET_NO_MASK)/rtl/ahb_bridge.sv
	@! cmp -s rtl/ahb_bridge.sv $(FABRIC_RESET_NO_MASK)/rtl/ahb_bridge.sv \
	    || { echo "sim-fabric-reset-fail: the bridge has no mask line to take out"; exit 1; }
	$(call FABRIC_RESET_RUN_ALL,$(FABRIC_RESET_NO_MASK)/,$(SIM_DIR)/fabric_reset_no_mask_fail,$(FABRIC_RESET_HELD_RUNS),fail)
