# Own checks: scan shift, SLVT share and muon latency, with Poppy as the simulator

CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 1
CHECK_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final/mds.v) $(FLOW_DIR)/5_place.v)

# Kit cell models run without their specify blocks, so the netlist shifts with zero delay.
SCAN_SIMULATOR := poppy sim --top scan_shift_tb -nospecify --threads $(CHECK_THREADS)
LATENCY_SIMULATOR := poppy sim --top latency_top --threads $(CHECK_THREADS)

SCAN_SHIFT = python3 scripts/scan_shift.py --simulator "$(SCAN_SIMULATOR)"
CHECK_LATENCY = python3 scripts/check_latency.py --simulator "$(LATENCY_SIMULATOR)" --design $(DESIGN_JSON)

.PHONY: checks check-scan check-slvt check-latency check-scripts-fail
checks: check-scan check-slvt check-latency

check-scan:
	$(SCAN_SHIFT) --work $(CHECKS_DIR)/scan $(CHECK_NETLIST)

check-slvt:
	python3 scripts/check_slvt.py $(CHECK_NETLIST)

check-latency:
	$(CHECK_LATENCY) --work $(CHECKS_DIR)/latency --units 8 4

# Each check on an input that it must reject
# A run passes here only when the script fails for the planted fault, so a crash or a missing
# tool still fails this target.
BAD_DIR := $(CHECKS_DIR)/bad

check-scripts-fail:
	@rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)
	@test -f $(CHECK_NETLIST) || { echo "check-scripts-fail: $(CHECK_NETLIST) not found"; exit 1; }

	@# scan: the first scan flop in the file gets its scan enable tied low
	@perl -0pe 's/(SDF[HL]x\w+_ASAP7_75t_\w+\s+\S+\s*\([^;]*?\.SE\()[^)]*\)/$${1}1\x27b0)/' \
	    $(CHECK_NETLIST) > $(BAD_DIR)/broken_chain.v
	@! cmp -s $(CHECK_NETLIST) $(BAD_DIR)/broken_chain.v || { echo "check-scripts-fail: no scan flop to break"; exit 1; }
	@if $(SCAN_SHIFT) --work $(BAD_DIR)/scan $(BAD_DIR)/broken_chain.v > $(BAD_DIR)/scan.out 2>&1; then \
	    echo "check-scripts-fail: scan_shift.py passed a broken chain"; exit 1; fi
	@grep -q "^scan shift FAIL: chain [0-9]* (.*) did not flush" $(BAD_DIR)/scan.out \
	    || { echo "check-scripts-fail: scan_shift.py failed for another reason"; cat $(BAD_DIR)/scan.out; exit 1; }
	@echo "broken chain: $$(grep -m1 '^scan shift FAIL' $(BAD_DIR)/scan.out | cut -c1-150)"

	@# slvt: every RVT cell swapped for its SLVT twin
	@sed -E 's/^( *[A-Za-z0-9_]+_ASAP7_75t_)R /\1SL /' $(CHECK_NETLIST) > $(BAD_DIR)/slvt.v
	@if python3 scripts/check_slvt.py $(BAD_DIR)/slvt.v > $(BAD_DIR)/slvt.out 2>&1; then \
	    echo "check-scripts-fail: check_slvt.py passed an SLVT netlist"; cat $(BAD_DIR)/slvt.out; exit 1; fi
	@grep -q "^slvt FAIL: SLVT" $(BAD_DIR)/slvt.out \
	    || { echo "check-scripts-fail: check_slvt.py failed for another reason"; cat $(BAD_DIR)/slvt.out; exit 1; }
	@echo "SLVT netlist: $$(cat $(BAD_DIR)/slvt.out)"

	@# latency: the limit one cycle below the measured figure
	@figure=$$($(CHECK_LATENCY) --work $(BAD_DIR)/latency --units 8 | sed -n 's/^latency \([0-9]*\) cycles .*: pass$$/\1/p'); \
	if [ -z "$$figure" ]; then echo "check-scripts-fail: no latency figure"; exit 1; fi; \
	if $(CHECK_LATENCY) --work $(BAD_DIR)/latency --units 8 --limit $$((figure - 1)) > $(BAD_DIR)/latency.out 2>&1; then \
	    echo "check-scripts-fail: check_latency.py passed a limit below its figure"; exit 1; fi; \
	grep -q "^latency $$figure cycles .*: FAIL$$" $(BAD_DIR)/latency.out \
	    || { echo "check-scripts-fail: check_latency.py failed for another reason"; cat $(BAD_DIR)/latency.out; exit 1; }; \
	echo "latency limit below the figure: $$(cat $(BAD_DIR)/latency.out)"
	@echo "check-scripts-fail: pass, every check rejects its bad input"
