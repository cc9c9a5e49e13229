# mds: synthesis, layout and checks. The tools' own commands are in tools/*.mk.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR ?= build/flow
THREADS ?= 8
DISTANCE_UNITS ?= 8
# The layout is built for the 1.2 GHz bin and signed off at both. The constraints take the
# compute period from the design description that DESIGN_DESCRIPTION names.
DESIGN_DESCRIPTION ?= design_1200mhz.json
BIN_DESCRIPTIONS := design.json design_1200mhz.json
export PLATFORM_DIR FLOW_DIR THREADS DESIGN_DESCRIPTION LEVEL

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/mds.sdc
LAYOUT_COMMON := flow/settings.tcl flow/common.tcl $(SDC)
# A level of its own (the 2:1 outline) adds its settings, procedures and own stage scripts to the
# shared stages' inputs. The strip's stages have no level, and their inputs are the shared files alone.
LEVEL ?=
LEVEL_INPUTS = $(if $(LEVEL),$(addprefix flow/$(LEVEL)/,level.tcl settings.tcl common.tcl) $(wildcard flow/$(LEVEL)/$(1).tcl flow/$(LEVEL)/*.txt))
SUMS := $(FLOW_DIR)/sums
REPORTS := $(FLOW_DIR)/reports
LOGS := $(FLOW_DIR)/logs

.PHONY: all synth floorplan ports place cts route final handoff handoff-views early check-floorplan check-floorplan-fail check-handoff-fail \
    flow-ci picture clean-flow FORCE
all: place

# Content sums
# A stage runs again when the sum of its inputs changes, never for their dates alone, because
# the checkout is laid anew each session while build/ may stay. The sum file is rewritten only
# when it differs, so its date marks the last real change.
define content_sum
$(SUMS)/$(1).sum: FORCE
	@mkdir -p $(SUMS)
	@{ printf '%s\n' $(3); sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# Stages
SYNTH_NETLIST := $(FLOW_DIR)/synth/mds.v
FLOORPLAN := $(FLOW_DIR)/1_floorplan.odb
SCAN := $(FLOW_DIR)/2_scan.odb
PORTS := $(FLOW_DIR)/2_ports.odb
PLACE_START := $(if $(LEVEL),$(PORTS),$(SCAN))
GLOBAL_PLACE := $(FLOW_DIR)/3_global_place.odb
STITCH := $(FLOW_DIR)/4_stitch.odb
PLACE := $(FLOW_DIR)/5_place.odb
PLACE_CHECKED := $(REPORTS)/place.passed
CLOCK_TREE := $(FLOW_DIR)/6_clock_tree.odb
GLOBAL_ROUTE := $(FLOW_DIR)/7_global_route.odb
DETAIL_ROUTE := $(FLOW_DIR)/8_detail_route.odb
ECO := $(FLOW_DIR)/9_eco.odb
FILL := $(FLOW_DIR)/10_fill.odb
FINAL_DIR := $(FLOW_DIR)/final
FINAL := $(FINAL_DIR)/mds.odb
GDS := $(FINAL_DIR)/mds.gds
HANDOFF_DIR := $(FLOW_DIR)/handoff
HANDOFF_VIEWS := $(HANDOFF_DIR)/views.done
# Ports of the workload run, whose activity drives the layout's power estimates
POWER_VCD := build/power/workload.vcd
# Release 3.1's change on the 3.0 layout (its rules are further below)
CHANGE_DIR := build/drivers
CHANGE_FINAL_DIR := $(CHANGE_DIR)/final
CHANGE_FINAL := $(CHANGE_FINAL_DIR)/mds.odb
CHANGE_GDS := $(CHANGE_FINAL_DIR)/mds.gds
CHANGE_REPORTS := $(CHANGE_DIR)/reports
CHANGE_CONFIGS := signoff/mds_drivers_1200mhz.toml signoff/mds_drivers.toml
DRIVER_LIST := $(CHANGE_REPORTS)/drivers_3.0.txt
CHANGE_DIGEST := flow/base_layers_3.1.digest

include $(sort $(wildcard tools/*.mk))
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)

$(eval $(call content_sum,synth,$(RTL) $(SDC) $(DESIGN_DESCRIPTION) $(SYNTH_SCRIPT),'DISTANCE_UNITS=$(DISTANCE_UNITS)' '$(SYNTH_VERSION)'))
$(eval $(call content_sum,floorplan,$(LAYOUT_COMMON) flow/floorplan.tcl flow/pins.tcl flow/pin_table.txt flow/power_grid.tcl $(call LEVEL_INPUTS,floorplan),'$(LAYOUT_VERSION)'))
$(eval $(call content_sum,scan,$(LAYOUT_COMMON) flow/scan_insert.tcl $(call LEVEL_INPUTS,scan_insert),'$(LAYOUT_VERSION)'))
$(eval $(call content_sum,ports,$(LAYOUT_COMMON) $(call LEVEL_INPUTS,ports),'$(LAYOUT_VERSION)'))
$(eval $(call content_sum,global_place,$(LAYOUT_COMMON) flow/global_place.tcl $(call LEVEL_INPUTS,global_place),'$(LAYOUT_VERSION)'))
$(eval $(call content_sum,stitch,$(LAYOUT_COMMON) flow/scan_stitch.tcl $(call LEVEL_INPUTS,scan_stitch),'$(LAYOUT_VERSION)'))
$(eval $(call content_sum,place,$(LAYOUT_COMMON) flow/detail_place.tcl flow/spares.tcl $(call LEVEL_INPUTS,detail_place),'$(LAYOUT_VERSION)'))
$(eval $(call content_sum,place_report,$(LAYOUT_COMMON) flow/place_report.tcl $(call LEVEL_INPUTS,place_report),'$(LAYOUT_VERSION)'))
$(eval $(call content_sum,clock_tree,$(LAYOUT_COMMON) flow/clock_tree.tcl flow/trees.tcl $(call LEVEL_INPUTS,clock_tree),'$(LAYOUT_VERSION)'))
$(eval $(call content_sum,global_route,$(LAYOUT_COMMON) flow/global_route.tcl $(call LEVEL_INPUTS,global_route),'$(LAYOUT_VERSION)'))
$(eval $(call content_sum,detail_route,$(LAYOUT_COMMON) flow/detail_route.tcl flow/extract.tcl $(call LEVEL_INPUTS,detail_route),'$(LAYOUT_VERSION)' '$(OPENROAD_VERSION)'))
$(eval $(call content_sum,eco,$(LAYOUT_COMMON) flow/eco.tcl flow/hold_endpoints.tcl $(call LEVEL_INPUTS,eco),'$(LAYOUT_VERSION)' '$(OPENROAD_VERSION)'))
$(eval $(call content_sum,fill,$(LAYOUT_COMMON) flow/fill.tcl $(call LEVEL_INPUTS,fill),'$(LAYOUT_VERSION)'))
$(eval $(call content_sum,final,$(LAYOUT_COMMON) flow/final.tcl flow/extract.tcl $(call LEVEL_INPUTS,final),'$(LAYOUT_VERSION)' '$(OPENROAD_VERSION)'))
$(eval $(call content_sum,gds,flow/settings.tcl flow/merge_gds.py,'$(KLAYOUT_VERSION)'))
$(eval $(call content_sum,handoff,$(LAYOUT_COMMON) $(BIN_DESCRIPTIONS) flow/handoff.tcl $(HANDOFF_SETTINGS),'$(LAYOUT_VERSION)'))
$(eval $(call content_sum,equivalence,$(RTL) flow/settings.tcl flow/common.tcl flow/functional_netlist.tcl $(call LEVEL_INPUTS,functional_netlist),'DISTANCE_UNITS=$(DISTANCE_UNITS)' '$(SYNTH_VERSION)' '$(LAYOUT_VERSION)' '$(EQUIVALENCE_VERSION)'))
$(eval $(call content_sum,picture,flow/settings.tcl flow/picture.tcl,'$(OPENROAD_VERSION)'))
$(eval $(call content_sum,final_picture,flow/settings.tcl flow/picture.tcl,'$(OPENROAD_VERSION)'))

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN)
ports: $(PORTS)
place: $(PLACE_CHECKED)
cts: $(CLOCK_TREE)
route: $(ECO)
final: $(GDS)
handoff-views: $(HANDOFF_DIR)/passed
# The hand-off views of both products: release 3.1's on the changed layout and the 2:1 layout's
# (below).
handoff: drivers-handoff derivative-handoff

# Judgement of the constraints on the placed layout, at the faster bin
EARLY_CONFIG ?= signoff/mds_1200mhz.toml
early: $(PLACE_CHECKED)
	signoff run $(EARLY_CONFIG) -j $(THREADS) --early $(FLOW_DIR)/5_place.def --out $(FLOW_DIR)/early

# Design descriptions of the bins
# Each bin's description gives the compute clock's period twice, target_ns for the constraints
# and period_ns for the bench. The bench makes its clock from two equal halves at 1 ps
# resolution, so at 1.2 GHz it runs 1 ps slower than the constraints. Sign-off takes a workload
# period within 1% of the constraints' period.
.PHONY: check-design-bins check-design-bins-fail
CHECK_DESIGN_BINS := python3 scripts/check_design_bins.py
check-design-bins:
	$(CHECK_DESIGN_BINS) $(BIN_DESCRIPTIONS)

# The check must fail on a 1.2 GHz description that names another file, and on one whose bench
# runs at the 1.0 GHz period.
DESIGN_BINS_BAD := build/design_bins_bad
check-design-bins-fail:
	@rm -rf $(DESIGN_BINS_BAD) && mkdir -p $(DESIGN_BINS_BAD)
	@sed 's|"rtl/readout.sv"|"rtl/readout_fast.sv"|' design_1200mhz.json > $(DESIGN_BINS_BAD)/files.json
	@sed '0,/"period_ns": [0-9.]*/s//"period_ns": 1.0/' design_1200mhz.json > $(DESIGN_BINS_BAD)/slow_bench.json
	@for fault in files:"differs from design.json at /files" slow_bench:"more than 1%"; do \
	    bad=$(DESIGN_BINS_BAD)/$${fault%%:*}.json; \
	    ! cmp -s design_1200mhz.json $$bad || { echo "check-design-bins-fail: $$bad has no fault"; exit 1; }; \
	    if $(CHECK_DESIGN_BINS) design.json $$bad > $$bad.out 2>&1; then echo "check-design-bins-fail: $$bad passed"; exit 1; fi; \
	    grep -q "$${fault#*:}" $$bad.out \
	        || { echo "check-design-bins-fail: $$bad failed for another reason"; cat $$bad.out; exit 1; }; \
	    echo "$$(basename $$bad): $$(grep -m1 "$${fault#*:}" $$bad.out)"; done
	@echo "check-design-bins-fail: both faults fail as they must"

# Floorplan and scan targets on the placed layout
check-floorplan: $(PLACE_CHECKED) scripts/check_floorplan.tcl
	FLOORPLAN_DEF=$(FLOW_DIR)/2_scan.def PLACED_DEF=$(FLOW_DIR)/5_place.def \
	    openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v "^\[INFO" | tee $(LOGS)/check_floorplan.log

# The floorplan check must fail on a placed DEF with one macro turned, and on one whose die is a
# row taller than the frozen outline
check-floorplan-fail: $(PLACE_CHECKED) scripts/check_floorplan.tcl
	@mkdir -p $(FLOW_DIR)/bad
	@sed '0,/fakeregfile_128x64 + \(FIXED\|FIRM\|PLACED\) ( \([0-9]*\) \([0-9]*\) ) FN ;/s//fakeregfile_128x64 + \1 ( \2 \3 ) S ;/' \
	    $(FLOW_DIR)/5_place.def > $(FLOW_DIR)/bad/turned_macro.def
	@awk '/^DIEAREA / && !done { $$8 += 270; done = 1 } { print }' $(FLOW_DIR)/5_place.def > $(FLOW_DIR)/bad/taller_die.def
	@for bad in turned_macro taller_die; do \
	    ! cmp -s $(FLOW_DIR)/5_place.def $(FLOW_DIR)/bad/$$bad.def || { echo "check-floorplan-fail: $$bad is unchanged"; exit 1; }; \
	    if FLOORPLAN_DEF=$(FLOW_DIR)/2_scan.def PLACED_DEF=$(FLOW_DIR)/bad/$$bad.def \
	        openroad -no_splash -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/bad/check_floorplan_$$bad.log 2>&1; then \
	        echo "check-floorplan-fail: $$bad passed"; exit 1; fi; \
	    grep -m 3 '^FAIL' $(FLOW_DIR)/bad/check_floorplan_$$bad.log; \
	    echo "check-floorplan-fail: $$bad fails as it must"; done

# Spare cells against the specification's tables, on the final layout where it is built and
# on the placed one in CI
.PHONY: check-spares check-spares-fail
SPARES_DEF = $(firstword $(wildcard $(FINAL_DIR)/mds.def) $(FLOW_DIR)/5_place.def)
SPARES_TAKEN ?=
CHECK_SPARES = python3 scripts/check_spares.py --spec doc/specification.rst \
    --lef $(call KIT,concat $$cell_lefs $$macro_lef) $(if $(SPARES_TAKEN),--taken $(SPARES_TAKEN))
check-spares: $(PLACE_CHECKED) scripts/check_spares.py
	$(CHECK_SPARES) --def $(SPARES_DEF)

# The spare check must fail on a copy of the layout without one group, and on one where one
# input has come off its tie
SPARES_BAD := $(FLOW_DIR)/bad/spares
check-spares-fail: $(PLACE_CHECKED) scripts/check_spares.py
	@rm -rf $(SPARES_BAD) && mkdir -p $(SPARES_BAD)
	@sed '/^ *- spare_search_1_[a-z0-9]* [A-Za-z0-9_]* + /d' $(SPARES_DEF) > $(SPARES_BAD)/group_removed.def
	@sed 's/( spare_search_1_nand2a A ) //' $(SPARES_DEF) > $(SPARES_BAD)/input_untied.def
	@for fault in group_removed:"search: 6 groups, the specification gives 7" \
	    input_untied:"spare_search_1_nand2a/A: not tied"; do \
	    def=$(SPARES_BAD)/$${fault%%:*}.def; \
	    ! cmp -s $(SPARES_DEF) $$def || { echo "check-spares-fail: $$def has no fault"; exit 1; }; \
	    if $(CHECK_SPARES) --def $$def > $$def.out 2>&1; then echo "check-spares-fail: $$def passed"; exit 1; fi; \
	    grep -q "$${fault#*:}" $$def.out || { echo "check-spares-fail: $$def failed for another reason"; cat $$def.out; exit 1; }; \
	    echo "$$(basename $$def): $$(grep -m1 "$${fault#*:}" $$def.out)"; done
	@echo "check-spares-fail: both faults fail as they must"

# Base layers of the release
# A metal-only change starts from the layout rebuilt from the release commit, which must place
# every cell as the release did. base-digest writes the digest of a release's final layout, and
# check-digest compares a rebuild with it. DIGEST_NOTE names the run and commit in the file.
.PHONY: base-digest check-digest check-digest-fail
BASE_DIGEST := flow/base_layers.digest
DIGEST_NOTE ?=
base-digest: $(FINAL)
	python3 scripts/base_digest.py $(FINAL_DIR)/mds.def --write $(BASE_DIGEST) --note "$(DIGEST_NOTE)"
check-digest: $(FINAL) scripts/base_digest.py
	python3 scripts/base_digest.py $(FINAL_DIR)/mds.def --check $(BASE_DIGEST)

# The digest check must fail on a copy of the final layout with one cell one site further east.
check-digest-fail: $(FINAL) scripts/base_digest.py
	@mkdir -p $(FLOW_DIR)/bad
	@perl -pe 'if (!$$done && /^\s*- \S+ \S+ \+ PLACED \( (\d+) (\d+) \)/) { my ($$x, $$y) = ($$1, $$2); my $$east = $$x + 54; s/\( $$x $$y \)/( $$east $$y )/; $$done = 1 }' \
	    $(FINAL_DIR)/mds.def > $(FLOW_DIR)/bad/moved_cell.def
	@! cmp -s $(FINAL_DIR)/mds.def $(FLOW_DIR)/bad/moved_cell.def || { echo "check-digest-fail: no cell moved"; exit 1; }
	@if python3 scripts/base_digest.py $(FLOW_DIR)/bad/moved_cell.def --check $(BASE_DIGEST) \
	    > $(FLOW_DIR)/bad/moved_cell.out 2>&1; then echo "check-digest-fail: a moved cell passed"; exit 1; fi
	@grep -q "^digest FAIL: row at y" $(FLOW_DIR)/bad/moved_cell.out \
	    || { echo "check-digest-fail: failed for another reason"; cat $(FLOW_DIR)/bad/moved_cell.out; exit 1; }
	@grep -m1 "^digest FAIL: row" $(FLOW_DIR)/bad/moved_cell.out
	@echo "check-digest-fail: the layout with one cell moved fails as it must"

# A copy of a timing view (second) whose setup arc of cluster_valid is longer by the first argument
# at every point of its rise table (third)
LONGER_SETUP_ARC = perl -0pe 's{(pin\("cluster_valid"\).*?timing_type : setup_rising;\s*rise_constraint\(\w+\) \{)(.*?\})}{my ($$head, $$table) = ($$1, $$2); $$head . ($$table =~ s/-?\d+(?:\.\d+)?/$$&+$(1)/ger)}se' \
	    $(2) > $(3)

# The same for the late rise arc of cluster_ready. Its late group is the one without an sdf_cond
# between timing_type and the tables.
LATER_OUTPUT_ARC = perl -0pe 's{(pin\("cluster_ready"\).*?timing_type : rising_edge;\s*cell_rise\(\w+\) \{)(.*?\})}{my ($$head, $$table) = ($$1, $$2); $$head . ($$table =~ s/-?\d+(?:\.\d+)?/$$&+$(1)/ger)}se' \
	    $(2) > $(3)

# The hand-off checks on copies of the views with one fault each must fail
HANDOFF_BAD := $(HANDOFF_DIR)/bad
check-handoff-fail: $(HANDOFF_DIR)/passed
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)

	@# abstract: one candidate pin on M4, then an open strip of M3 over the die
	@perl -0pe 's/(PIN candidate_data\[0\]\n(?:.*\n)*?\s*LAYER )M5/$${1}M4/' $(HANDOFF_DIR)/mds.lef > $(HANDOFF_BAD)/pin_layer.lef
	@perl -0pe 's/(LAYER M3 ;\n\s*RECT\s+0 0 [\d.]+) [\d.]+ ;/$$1 40 ;/' $(HANDOFF_DIR)/mds.lef > $(HANDOFF_BAD)/open_m3.lef
	@for fault in pin_layer:"candidate_data\[0\] on M4, not M5" open_m3:"FAIL  M3 covered"; do \
	    lef=$(HANDOFF_BAD)/$${fault%%:*}.lef; \
	    ! cmp -s $(HANDOFF_DIR)/mds.lef $$lef || { echo "check-handoff-fail: $$lef has no fault"; exit 1; }; \
	    if $(CHECK_ABSTRACT) --lef $$lef > $$lef.out 2>&1; then echo "check-handoff-fail: $$lef passed"; exit 1; fi; \
	    grep -q "$${fault#*:}" $$lef.out || { echo "check-handoff-fail: $$lef failed for another reason"; cat $$lef.out; exit 1; }; \
	    echo "$$(basename $$lef): $$(grep -m1 "$${fault#*:}" $$lef.out | sed 's/^ *//')"; done

	@# constraints: the func mode file sources the sign-off helper
	@sed '1i source /opt/signoff/sdc.tcl' $(HANDOFF_DIR)/mds_func_1200mhz.sdc > $(HANDOFF_BAD)/mds_func_1200mhz.sdc
	@if $(CHECK_VIEWS) sdc --sdc $(HANDOFF_BAD)/mds_func_1200mhz.sdc --work $(HANDOFF_BAD)/sdc > $(HANDOFF_BAD)/sdc.out 2>&1; then \
	    echo "check-handoff-fail: a constraints file that sources another passed"; exit 1; fi
	@grep -q "^sdc FAIL: mds_func_1200mhz.sdc line 1, absolute path" $(HANDOFF_BAD)/sdc.out \
	    || { echo "check-handoff-fail: the constraints check failed for another reason"; cat $(HANDOFF_BAD)/sdc.out; exit 1; }
	@echo "mds_func_1200mhz.sdc: $$(grep -m1 '^sdc FAIL' $(HANDOFF_BAD)/sdc.out)"

	@# timing view: the setup arc of cluster_valid 20 ps longer at SS
	@$(call LONGER_SETUP_ARC,20,$(HANDOFF_DIR)/mds_SS.lib,$(HANDOFF_BAD)/mds_SS.lib)
	@! cmp -s $(HANDOFF_DIR)/mds_SS.lib $(HANDOFF_BAD)/mds_SS.lib || { echo "check-handoff-fail: no arc to change"; exit 1; }
	@if $(CHECK_VIEWS) timing --liberty $(HANDOFF_BAD)/mds_SS.lib --flat-from $(HANDOFF_CHECK)/views \
	    --work $(HANDOFF_BAD)/views > $(HANDOFF_BAD)/views.out 2>&1; then \
	    echo "check-handoff-fail: a changed setup arc passed"; exit 1; fi
	@grep -q "^views FAIL: SS cluster_valid setup clk" $(HANDOFF_BAD)/views.out \
	    || { echo "check-handoff-fail: the timing check failed for another reason"; cat $(HANDOFF_BAD)/views.out; exit 1; }
	@echo "mds_SS.lib: $$(grep -m1 '^views FAIL' $(HANDOFF_BAD)/views.out)"
	@echo "check-handoff-fail: the four faults fail as they must"

# Clock arcs of the ports against release 3.0's
# The chip balances its clock to the slice's insertion delays, so a new layout must keep every
# clock arc of the stream, candidate, AHB and scan ports within 10 ps of release 3.0's at SS and
# at FF. The outputs that a layout change buffered are listed in the file that PORT_ARCS_CHANGED
# names (one port a line). From the 10 fF output load up, each of them must have late arcs at SS
# no later than 3.0's, early arcs at FF at most 10 ps earlier than the earlier of 3.0's and 2.2's,
# and a drive slope at SS of at most 2.6 ps/fF. The tables were written by scripts/port_arcs.py
# --write from the releases' views (their headers say which and how). The views are read where
# they are, make handoff writes them, and HANDOFF_DIR may name another folder of views.
.PHONY: check-port-arcs check-port-arcs-2.2 check-port-arcs-fail
PORT_ARCS := flow/port_arcs_3.0.txt
PORT_ARCS_EARLIER := flow/port_arcs_2.2.txt
PORT_ARCS_CHANGED ?=
PORT_ARCS_TOLERANCE ?= 10
CHECK_PORT_ARCS = python3 scripts/port_arcs.py --tolerance $(PORT_ARCS_TOLERANCE)
check-port-arcs: scripts/port_arcs.py $(PORT_ARCS) $(PORT_ARCS_EARLIER) $(PORT_ARCS_CHANGED)
	$(CHECK_PORT_ARCS) --check $(PORT_ARCS) --views $(HANDOFF_DIR) --early-reference $(PORT_ARCS_EARLIER) \
	    $(if $(PORT_ARCS_CHANGED),--changed $(PORT_ARCS_CHANGED))

# Release 3.0's record compared its views with release 2.2's alone
check-port-arcs-2.2: scripts/port_arcs.py $(PORT_ARCS_EARLIER)
	$(CHECK_PORT_ARCS) --check $(PORT_ARCS_EARLIER) --views $(HANDOFF_DIR)

# The arc check must fail on a copy of the views whose setup arc of cluster_valid at SS is 11 ps
# longer, for that arc alone, and on one whose late rise arc of cluster_ready at SS is 5 ps later,
# with cluster_ready listed as changed, for the changed-output rule alone. Its table is written from
# the unchanged views, which must pass it, so that the faults show whatever layout the views are of.
# The second fault is checked with the slope bound lifted, because the hold cell that drives
# cluster_ready in release 3.0 has about 6.5 ps/fF and would fail that bound as well.
PORT_ARCS_BAD := $(FLOW_DIR)/bad/port_arcs
CHECK_CHANGED_ARCS = $(CHECK_PORT_ARCS) --changed $(PORT_ARCS_BAD)/changed.txt --early-reference $(PORT_ARCS_EARLIER) \
	--drive-slope 1000
check-port-arcs-fail: scripts/port_arcs.py $(PORT_ARCS_EARLIER)
	@rm -rf $(PORT_ARCS_BAD) && mkdir -p $(PORT_ARCS_BAD)/views $(PORT_ARCS_BAD)/later
	@cp $(HANDOFF_DIR)/mds_FF.lib $(PORT_ARCS_BAD)/views/
	@$(call LONGER_SETUP_ARC,11,$(HANDOFF_DIR)/mds_SS.lib,$(PORT_ARCS_BAD)/views/mds_SS.lib)
	@! cmp -s $(HANDOFF_DIR)/mds_SS.lib $(PORT_ARCS_BAD)/views/mds_SS.lib || { echo "check-port-arcs-fail: no arc to change"; exit 1; }
	@cp $(HANDOFF_DIR)/mds_FF.lib $(PORT_ARCS_BAD)/later/
	@$(call LATER_OUTPUT_ARC,5,$(HANDOFF_DIR)/mds_SS.lib,$(PORT_ARCS_BAD)/later/mds_SS.lib)
	@! cmp -s $(HANDOFF_DIR)/mds_SS.lib $(PORT_ARCS_BAD)/later/mds_SS.lib || { echo "check-port-arcs-fail: no output arc to change"; exit 1; }
	@echo cluster_ready > $(PORT_ARCS_BAD)/changed.txt
	@$(CHECK_PORT_ARCS) --write $(PORT_ARCS_BAD)/reference.txt --views $(HANDOFF_DIR) \
	    --note "the unchanged views of check-port-arcs-fail" > $(PORT_ARCS_BAD)/reference.out
	@$(CHECK_PORT_ARCS) --check $(PORT_ARCS_BAD)/reference.txt --views $(HANDOFF_DIR) > $(PORT_ARCS_BAD)/unchanged.out \
	    || { echo "check-port-arcs-fail: the unchanged views fail"; tail -3 $(PORT_ARCS_BAD)/unchanged.out; exit 1; }
	@$(CHECK_CHANGED_ARCS) --check $(PORT_ARCS_BAD)/reference.txt --views $(HANDOFF_DIR) > $(PORT_ARCS_BAD)/unchanged_output.out \
	    || { echo "check-port-arcs-fail: the unchanged views fail with cluster_ready changed"; \
	    grep -m5 'FAIL' $(PORT_ARCS_BAD)/unchanged_output.out; exit 1; }

	@# setup arc of cluster_valid 11 ps longer
	@if $(CHECK_PORT_ARCS) --check $(PORT_ARCS_BAD)/reference.txt --views $(PORT_ARCS_BAD)/views \
	    > $(PORT_ARCS_BAD)/moved.out 2>&1; then echo "check-port-arcs-fail: a setup arc 11 ps longer passed"; exit 1; fi
	@grep -q "^FAIL  cluster_valid  11.00 ps  SS clk setup_rising - rise_constraint at " $(PORT_ARCS_BAD)/moved.out \
	    && test "$$(grep -c '^FAIL' $(PORT_ARCS_BAD)/moved.out)" = 1 \
	    || { echo "check-port-arcs-fail: the check failed for another reason"; grep -m5 'FAIL' $(PORT_ARCS_BAD)/moved.out; exit 1; }
	@grep -m1 '^FAIL' $(PORT_ARCS_BAD)/moved.out
	@tail -1 $(PORT_ARCS_BAD)/moved.out

	@# late rise arc of the changed output cluster_ready 5 ps later
	@if $(CHECK_CHANGED_ARCS) --check $(PORT_ARCS_BAD)/reference.txt --views $(PORT_ARCS_BAD)/later \
	    > $(PORT_ARCS_BAD)/later.out 2>&1; then echo "check-port-arcs-fail: a changed output 5 ps later passed"; exit 1; fi
	@grep -q "^FAIL  cluster_ready  changed: SS clk rising_edge late cell_rise 5.00 ps later than the table at " \
	    $(PORT_ARCS_BAD)/later.out && test "$$(grep -c '^FAIL' $(PORT_ARCS_BAD)/later.out)" = 1 \
	    || { echo "check-port-arcs-fail: the changed output failed for another reason"; grep -m5 'FAIL' $(PORT_ARCS_BAD)/later.out; exit 1; }
	@grep -m1 '^FAIL' $(PORT_ARCS_BAD)/later.out
	@tail -1 $(PORT_ARCS_BAD)/later.out
	@echo "check-port-arcs-fail: the setup arc 11 ps longer and the changed output 5 ps later fail as they must"

# Power of a sign-off run by unit and by cell class, with the clock network traced in the final
# DEF. POWER_RUN is a run folder with the power check in it, POWER_CONFIG its configuration, which
# gives the macro allowance that sign-off adds to power_mw but not to instances.tsv.
.PHONY: power-split power-split-fail
POWER_RUN ?= build/signoff/mds_1200mhz
POWER_CONFIG ?= signoff/mds_1200mhz.toml
POWER_DEF ?= $(FINAL_DIR)/mds.def
POWER_SPLIT_DIR ?= build/power_split/$(notdir $(POWER_RUN))
POWER_SPLIT = python3 scripts/power_split.py --def $(POWER_DEF) --config $(POWER_CONFIG) --report $(POWER_RUN)/report.json
power-split: scripts/power_split.py
	$(POWER_SPLIT) --instances $(POWER_RUN)/power/instances.tsv --activity $(POWER_RUN)/activity/activity.tcl \
	    --out $(POWER_SPLIT_DIR)

# Sign-off's power check alone on the typical-occupancy workload, for the record
.PHONY: power-typical
power-typical: $(GDS)
	signoff run signoff/mds_typical_1200mhz.toml -j $(SIGNOFF_JOBS) --only power --out build/signoff/typical

# The split must fail on a copy of instances.tsv with one line cut short, on one without a row,
# and on the true table with a macro allowance that does not match the report.
POWER_SPLIT_BAD := build/power_split/bad
power-split-fail: scripts/power_split.py
	@rm -rf $(POWER_SPLIT_BAD) && mkdir -p $(POWER_SPLIT_BAD)
	@awk -F'\t' -v OFS='\t' '$$1 == "clkbuf_0_clk" { print $$1, $$2, substr($$3, 1, 6); next } { print }' \
	    $(POWER_RUN)/power/instances.tsv > $(POWER_SPLIT_BAD)/line_cut.tsv
	@awk -F'\t' '$$1 != "clkbuf_0_clk"' $(POWER_RUN)/power/instances.tsv > $(POWER_SPLIT_BAD)/row_dropped.tsv
	@cp $(POWER_RUN)/power/instances.tsv $(POWER_SPLIT_BAD)/allowance.tsv
	@for fault in line_cut:"3 fields where 6 are needed" \
	    row_dropped:"DEF instances not in instances.tsv (1): clkbuf_0_clk" \
	    allowance:"sum of total power in instances.tsv"; do \
	    name=$${fault%%:*}; table=$(POWER_SPLIT_BAD)/$$name.tsv; options=; \
	    if [ $$name = allowance ]; then options="--macro-mw fakeregfile_128x64=2.9"; \
	    else ! cmp -s $(POWER_RUN)/power/instances.tsv $$table || { echo "power-split-fail: $$table has no fault"; exit 1; }; fi; \
	    if $(POWER_SPLIT) --instances $$table $$options --out $(POWER_SPLIT_BAD)/$$name > $(POWER_SPLIT_BAD)/$$name.out 2>&1; \
	    then echo "power-split-fail: $$name passed"; exit 1; fi; \
	    grep -q "^power split FAIL: .*$${fault#*:}" $(POWER_SPLIT_BAD)/$$name.out \
	        || { echo "power-split-fail: $$name failed for another reason"; cat $(POWER_SPLIT_BAD)/$$name.out; exit 1; }; \
	    echo "$$name: $$(grep -m1 "$${fault#*:}" $(POWER_SPLIT_BAD)/$$name.out)"; done
	@echo "power-split-fail: all three faults fail as they must"

# Pictures of the placement, plain and with the placement density as a heat map, and of the
# final layout with its routing
picture: $(REPORTS)/place.png $(REPORTS)/final.png $(REPORTS)/units.png
$(REPORTS)/place.png: $(SUMS)/picture.sum $(PLACE_CHECKED)
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/5_place.def IMAGE=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/5_place.def IMAGE=$(REPORTS)/place_density.png HEATMAP="Placement Density" \
	    openroad -no_splash -exit flow/picture.tcl >> $(LOGS)/picture.log 2>&1
# The README's picture: the placed cells coloured by unit
$(REPORTS)/units.png: $(SUMS)/picture.sum $(PLACE_CHECKED) scripts/units_picture.py
	QT_QPA_PLATFORM=offscreen DEF=$(FLOW_DIR)/5_place.def UNITS=$(REPORTS)/units.txt \
	    openroad -no_splash -exit flow/picture.tcl > $(LOGS)/units_picture.log 2>&1
	python3 scripts/units_picture.py $(REPORTS)/units.txt $@ \
	    --die $(call KIT,list $$die_width $$die_height)
# The detail shows pair 2, beside the middle gap, where M6 over the macros is fullest.
$(REPORTS)/final.png: $(SUMS)/final_picture.sum $(FINAL)
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DIR)/mds.def IMAGE=$@ LAYERS="M2 M3 M4 M5 M6 M7" \
	    openroad -no_splash -exit flow/picture.tcl > $(LOGS)/final_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(FINAL_DIR)/mds.def IMAGE=$(REPORTS)/final_pair2.png LAYERS="M4 M5 M6" \
	    AREA="150 0 200 49.41" openroad -no_splash -exit flow/picture.tcl >> $(LOGS)/final_picture.log 2>&1

# GDS of the final layout, merged by KLayout with the kit's layer map
KIT = $(shell echo 'source flow/settings.tcl; $(if $(LEVEL),source flow/$(LEVEL)/settings.tcl;) puts [$(1)]' | tclsh)
GDS_MERGE = klayout -zz -r flow/merge_gds.py -rd tech=$(call KIT,set klayout_tech) \
	    -rd lefs="$(call KIT,concat $$tech_lef $$cell_lefs $$macro_lef)" -rd cell_gds="$(call KIT,set cell_gds)" \
	    -rd allow_empty=$(call KIT,set gds_allow_empty) -rd top=mds \
	    -rd def_file=$(1) -rd out=$(2) > $(3) 2>&1 || { tail -5 $(3); exit 1; }; tail -1 $(3)
ifneq ($(FLOW_DIR),$(CHANGE_DIR))
$(GDS): $(SUMS)/gds.sum $(FINAL)
	@$(call GDS_MERGE,$(FINAL_DIR)/mds.def,$@,$(LOGS)/gds.log)
endif

# Hand-off views for chip integration
# Each view must be there and not empty. The abstract and the GDS are held to the die and the
# interface's pin edges, the constraints of each mode must stand alone, and the timing views must
# give every port the slack that the flat slice has.
HANDOFF_FILES := mds.lef mds_func_1000mhz.sdc mds_shift_1000mhz.sdc mds_func_1200mhz.sdc mds_shift_1200mhz.sdc \
    mds.v mds.gds mds_SS.lib mds_FF.lib mds_TT.lib mds_SS.spef mds_FF.spef mds_TT.spef mds_spares.txt
HANDOFF_CHECK := $(HANDOFF_DIR)/check
CHECK_ABSTRACT = python3 scripts/check_abstract.py --def $(FINAL_DIR)/mds.def --interface doc/interface.rst \
    --netlist $(HANDOFF_DIR)/mds.v --horizontal-layer $(call KIT,set pin_layer_horizontal) \
    --vertical-layer $(call KIT,set pin_layer_vertical) --supply-layer M9 --blocked M1 M2 M3 M4 M5 M6 M7 M8 M9
CHECK_VIEWS = python3 scripts/check_views.py --handoff $(HANDOFF_DIR) --jobs $(THREADS)

$(HANDOFF_DIR)/passed: $(HANDOFF_VIEWS) $(GDS) doc/interface.rst scripts/check_abstract.py scripts/check_views.py \
    scripts/view_timing.tcl scripts/check_spares.py doc/specification.rst $(BIN_DESCRIPTIONS)
	rm -rf $@ $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	cp $(FINAL_DIR)/mds.v $(GDS) $(HANDOFF_DIR)/
	$(CHECK_SPARES) --def $(FINAL_DIR)/mds.def --list $(HANDOFF_DIR)/mds_spares.txt
	@cd $(HANDOFF_DIR) && for view in $(HANDOFF_FILES); do \
	    test -s $$view || { echo "handoff: $$view is missing or empty"; exit 1; }; done
	$(CHECK_ABSTRACT) --lef $(HANDOFF_DIR)/mds.lef --gds $(HANDOFF_DIR)/mds.gds \
	    --empty-cell $(call KIT,set macro_master) | tee $(HANDOFF_CHECK)/abstract.txt
	$(CHECK_VIEWS) sdc --work $(HANDOFF_CHECK)/sdc | tee $(HANDOFF_CHECK)/sdc.txt
	$(CHECK_VIEWS) timing --work $(HANDOFF_CHECK)/views | tee $(HANDOFF_CHECK)/views.txt
	touch $@

flow-ci: place check-floorplan $(EQUIVALENCE_TARGET) early

clean-flow:
	rm -rf $(FLOW_DIR)

# ---- Release 1.2's layout, the start of the drop-in check ----
# Release 1.2 is rebuilt from its own commit, in a tree of its own under build/, at the 8 threads
# of its release run, and must give that run's DEF (r14). Its database stays there.
RELEASE_1_2_COMMIT := d7389c4
RELEASE_1_2 := build/release_1.2
RELEASE_1_2_DEF_MD5 := 874a108812c4f128b91b64c37f578866

.PHONY: release-1.2 check-dropin-fail
release-1.2: $(RELEASE_1_2)/mds.def
$(RELEASE_1_2)/mds.def:
	rm -rf $(RELEASE_1_2) && mkdir -p $(RELEASE_1_2)/src
	git archive $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2)/src
	env -u FLOW_DIR -u DESIGN_DESCRIPTION $(MAKE) -C $(RELEASE_1_2)/src eco THREADS=8 > $(RELEASE_1_2)/build.log 2>&1 \
	    || { tail -20 $(RELEASE_1_2)/build.log; exit 1; }
	echo "$(RELEASE_1_2_DEF_MD5)  $(RELEASE_1_2)/src/build/eco/final/mds.def" | md5sum --check --strict \
	    || { echo "release-1.2: the rebuilt DEF is not release 1.2's"; exit 1; }
	cp $(RELEASE_1_2)/src/build/eco/final/mds.def $@

# The drop-in check must fail on a copy of the changed layout whose M9 straps are 1 um further
# east, against the change's table. DROPIN_CONFIG and DROPIN_LAYOUT name release 3.0's instead.
DROPIN_BAD := build/dropin_bad
DROPIN_CONFIG ?= signoff/mds_drivers_1200mhz.toml
DROPIN_LAYOUT ?= $(CHANGE_FINAL_DIR)
check-dropin-fail: $(CHANGE_GDS)
	rm -rf $(DROPIN_BAD) && mkdir -p $(DROPIN_BAD)
	python3 scripts/shift_layer.py --layer M9 --dx 1.0 $(DROPIN_LAYOUT)/mds.def $(DROPIN_BAD)/mds.def
	cp $(DROPIN_LAYOUT)/mds.gds $(DROPIN_BAD)/mds.gds
	if signoff run $(DROPIN_CONFIG) --only frozen -D layout=$(DROPIN_BAD) --out build/signoff/dropin_bad \
	    > $(DROPIN_BAD)/signoff.log 2>&1; then echo "check-dropin-fail: a layout with moved M9 straps passed"; exit 1; fi
	@grep -q "fail layer/M9:" $(DROPIN_BAD)/signoff.log \
	    || { echo "check-dropin-fail: failed for another reason"; tail -20 $(DROPIN_BAD)/signoff.log; exit 1; }
	@grep -m 1 "fail layer/M9:" $(DROPIN_BAD)/signoff.log | sed 's/^ *//'
	@echo "check-dropin-fail: the layout with moved M9 straps fails the drop-in check as it must"

# ---- Release 3.1: output drivers as a change on the routed 3.0 layout ----
# The 3.0 layout is rebuilt from its scripts and held to its digest, and the driver check lists
# its output ports that a hold cell, a small or distant driver serves. The change gives each of
# them a buffer next to its pin. The own checks run this Makefile again with the change's folder
# as the flow's, where the rules of the 3.0 layout name the change's files.
CHECK_DRIVERS = python3 scripts/output_drivers.py --lef $(call KIT,concat $$cell_lefs $$macro_lef)

.PHONY: drivers drivers-layout drivers-handoff check-output-drivers check-output-drivers-fail \
    check-drivers-floorplan drivers-picture change-digest
drivers-layout: $(CHANGE_GDS)
drivers: $(CHANGE_GDS) drivers-equivalence

ifneq ($(FLOW_DIR),$(CHANGE_DIR))
$(eval $(call content_sum,output_drivers,$(LAYOUT_COMMON) flow/output_drivers.tcl flow/extract.tcl \
    flow/hold_endpoints.tcl,'$(LAYOUT_VERSION)' '$(OPENROAD_VERSION)'))

# The list is rewritten only when it differs, so that the change runs again only for a new list.
$(DRIVER_LIST): $(FINAL) $(BASE_DIGEST) scripts/output_drivers.py scripts/base_digest.py
	@mkdir -p $(@D)
	python3 scripts/base_digest.py $(FINAL_DIR)/mds.def --check $(BASE_DIGEST)
	$(CHECK_DRIVERS) --def $(FINAL_DIR)/mds.def --netlist $(FINAL_DIR)/mds.v > $@.new || true
	@grep -q "^output drivers FAIL: [0-9]* problems" $@.new || { echo "drivers: the check lists no port"; cat $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@tail -1 $@

$(CHANGE_GDS): $(SUMS)/gds.sum $(CHANGE_FINAL)
	@$(call GDS_MERGE,$(CHANGE_FINAL_DIR)/mds.def,$@,$(CHANGE_DIR)/logs/gds.log)
endif

# The rule on a layout's netlist and DEF. DRIVERS_LAYOUT names another folder of a layout.
DRIVERS_LAYOUT ?= $(CHANGE_FINAL_DIR)
check-output-drivers: scripts/output_drivers.py
	$(CHECK_DRIVERS) --def $(DRIVERS_LAYOUT)/mds.def --netlist $(DRIVERS_LAYOUT)/mds.v --table $(CHANGE_REPORTS)/drivers.txt \
	    | tail -1

# The rule must fail on the 3.0 layout, and on copies of the changed layout where one new buffer
# is a hold cell, or stands 20 um further from its pin.
DRIVERS_BAD := $(CHANGE_DIR)/bad/drivers
check-output-drivers-fail: scripts/output_drivers.py
	@rm -rf $(DRIVERS_BAD) && mkdir -p $(DRIVERS_BAD)
	@sed 's/^\( *- driver_cluster_ready \)BUFx2_ASAP7_75t_SL /\1HB1xp67_ASAP7_75t_SL /' $(DRIVERS_LAYOUT)/mds.def \
	    > $(DRIVERS_BAD)/hold_cell.def
	@perl -pe 's/^(\s*- driver_candidate_valid \S+ \+ PLACED \( )(\d+)/$$1 . ($$2 - 20000)/e' $(DRIVERS_LAYOUT)/mds.def \
	    > $(DRIVERS_BAD)/far.def
	@for fault in hold_cell:"cluster_ready: driven by driver_cluster_ready, a hold cell" \
	    far:"candidate_valid: driver driver_candidate_valid stands 2[0-9].[0-9]* um from its pin"; do \
	    def=$(DRIVERS_BAD)/$${fault%%:*}.def; \
	    ! cmp -s $(DRIVERS_LAYOUT)/mds.def $$def || { echo "check-output-drivers-fail: $$def has no fault"; exit 1; }; \
	    if $(CHECK_DRIVERS) --def $$def --netlist $(DRIVERS_LAYOUT)/mds.v > $$def.out 2>&1; then \
	        echo "check-output-drivers-fail: $$def passed"; exit 1; fi; \
	    grep -q "$${fault#*:}" $$def.out && test "$$(grep -c '^output drivers FAIL: [a-z]' $$def.out)" = 1 \
	        || { echo "check-output-drivers-fail: $$def failed for another reason"; grep FAIL $$def.out; exit 1; }; \
	    echo "$$(basename $$def): $$(grep -m1 "$${fault#*:}" $$def.out)"; done
	@if $(CHECK_DRIVERS) --def $(FINAL_DIR)/mds.def --netlist $(FINAL_DIR)/mds.v > $(DRIVERS_BAD)/release_3.0.out 2>&1; then \
	    echo "check-output-drivers-fail: the 3.0 layout passed"; exit 1; fi
	@echo "release 3.0: $$(tail -1 $(DRIVERS_BAD)/release_3.0.out)"
	@echo "check-output-drivers-fail: the 3.0 layout and both faults fail as they must"

# New digest of the base layers, for the next metal-only change on the 3.1 layout
change-digest: $(CHANGE_GDS)
	python3 scripts/base_digest.py $(CHANGE_FINAL_DIR)/mds.def --write $(CHANGE_DIGEST) --note "$(DIGEST_NOTE)"

# The change's own checks, on its layout. The floorplan, pins and chains of the 3.0 layout are
# the change's too, so the floorplan check reads the 3.0 floorplan with the changed layout. There
# the final database and GDS are the change's files, with no rule, so that a newer change makes
# its views and checks again.
CHANGE_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(CHANGE_DIR) CHECKS_DIR=$(CHANGE_DIR)/checks \
    SIM_DIR=$(CHANGE_DIR)/tb BASE_DIGEST=$(CHANGE_DIGEST) POWER_RUN=build/signoff/mds_drivers_1200mhz \
    POWER_CONFIG=signoff/mds_drivers_1200mhz.toml PORT_ARCS_CHANGED=$(CHANGE_REPORTS)/changed_ports.txt \
    -o $(CHANGE_REPORTS)/place.passed
CHANGE_CHECKS := check-scan check-slvt check-latency sim-4state-netlist check-scripts-fail sim-4state-netlist-fail \
    handoff-views check-handoff-fail check-spares check-spares-fail check-digest check-digest-fail power-split \
    power-split-fail check-port-arcs check-port-arcs-fail
$(addprefix drivers-,$(CHANGE_CHECKS)): drivers-%: $(CHANGE_GDS)
	$(CHANGE_MAKE) $*
drivers-handoff: drivers-handoff-views

check-drivers-floorplan: $(CHANGE_GDS) scripts/check_floorplan.tcl
	FLOORPLAN_DEF=$(FLOW_DIR)/2_scan.def PLACED_DEF=$(CHANGE_FINAL_DIR)/mds.def \
	    openroad -no_splash -exit scripts/check_floorplan.tcl 2>&1 | grep -v "^\[INFO" | tee $(CHANGE_DIR)/logs/check_floorplan.log

# The north edge of the changed layout near cluster_ready, with the new buffers and nets
drivers-picture: $(CHANGE_REPORTS)/drivers.png
$(CHANGE_REPORTS)/drivers.png: $(CHANGE_GDS) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(CHANGE_FINAL_DIR)/mds.def CELLS=$(CHANGE_REPORTS)/changed_cells.txt \
	    NETS="driver_*" AREA="100 39.41 150 49.41" RESOLUTION=0.03 IMAGE=$@ \
	    openroad -no_splash -exit flow/picture.tcl > $(CHANGE_DIR)/logs/drivers_picture.log 2>&1

# ---- The strip's stage inputs, as at 148f785 ----
# Release 3.1's layouts are those that the rebuild of 148f785 gave, so the strip's stage inputs
# must stay as they were there while the 2:1 derivative is added. The check makes the strip's
# stage sums of a tree with that tree's own sum rules, in a folder of their own and with the
# strip's settings, and compares them stage by stage with the table of 148f785.
.PHONY: check-strip-inputs check-strip-inputs-fail strip-inputs-reference
STRIP_COMMIT := 148f785
STRIP_STAGES := synth floorplan scan global_place stitch place place_report clock_tree global_route detail_route eco \
    fill final gds handoff equivalence picture final_picture output_drivers
STRIP_INPUTS := tools/strip_inputs_3.1.sums
STRIP_INPUTS_SCRIPT := python3 scripts/strip_inputs.py --stages $(STRIP_STAGES) --commit $(STRIP_COMMIT)
# The sums of the tree in the first argument, in $(2)/sums, with the make output in $(2)/make.log
STRIP_SUMS = rm -rf $(2) && mkdir -p $(2) && sums=$$(realpath $(2)) && \
    { env -u MAKEFLAGS -u MFLAGS -u DESIGN_DESCRIPTION -u DISTANCE_UNITS $(MAKE) -k --no-print-directory -C $(1) \
    FLOW_DIR=$$sums $(foreach stage,$(STRIP_STAGES),$$sums/sums/$(stage).sum) > $(2)/make.log 2>&1 || true; }
CHECK_STRIP_INPUTS = $(call STRIP_SUMS,$(1),$(2)) && \
    $(STRIP_INPUTS_SCRIPT) --sums $(2)/sums --log $(2)/make.log --check $(STRIP_INPUTS)

check-strip-inputs: scripts/strip_inputs.py $(STRIP_INPUTS)
	@$(call CHECK_STRIP_INPUTS,.,build/strip_inputs)

# The table, from a clean tree of 148f785 with that commit's Makefile. STRIP_INPUTS_BUILT may name
# a built flow's sums folder to compare with, and STRIP_INPUTS_NOTE says in the header what it is.
STRIP_INPUTS_REFERENCE := build/strip_inputs_reference
STRIP_INPUTS_BUILT ?=
STRIP_INPUTS_NOTE ?=
strip-inputs-reference: scripts/strip_inputs.py
	rm -rf $(STRIP_INPUTS_REFERENCE) && mkdir -p $(STRIP_INPUTS_REFERENCE)/tree
	git archive $(STRIP_COMMIT) | tar -x -C $(STRIP_INPUTS_REFERENCE)/tree
	$(call STRIP_SUMS,$(STRIP_INPUTS_REFERENCE)/tree,$(STRIP_INPUTS_REFERENCE)/flow)
	$(STRIP_INPUTS_SCRIPT) --sums $(STRIP_INPUTS_REFERENCE)/flow/sums --log $(STRIP_INPUTS_REFERENCE)/flow/make.log \
	    --write $(STRIP_INPUTS) $(if $(STRIP_INPUTS_BUILT),--compare $(STRIP_INPUTS_BUILT)) --note \
	    "Run on a clean tree of $$(git rev-parse $(STRIP_COMMIT)) (git archive) by the sum rules of that commit's \
	    Makefile, with FLOW_DIR a new folder and no DESIGN_DESCRIPTION or DISTANCE_UNITS from outside, and the \
	    tools whose versions each stage's first lines give. Each stage (## name) holds its \$$(SUMS)/<stage>.sum." \
	    $(if $(STRIP_INPUTS_NOTE),"$(STRIP_INPUTS_NOTE)")

# The check must fail on a copy of the committed tree whose flow/settings.tcl places denser, for
# that file alone, in every stage that reads it.
STRIP_INPUTS_BAD := build/strip_inputs_bad
check-strip-inputs-fail: scripts/strip_inputs.py $(STRIP_INPUTS)
	@rm -rf $(STRIP_INPUTS_BAD) && mkdir -p $(STRIP_INPUTS_BAD)/tree
	@git archive HEAD | tar -x -C $(STRIP_INPUTS_BAD)/tree
	@cp $(STRIP_INPUTS_BAD)/tree/flow/settings.tcl $(STRIP_INPUTS_BAD)/settings.tcl
	@sed -i 's/^set place_density 0\.62$$/set place_density 0.63/' $(STRIP_INPUTS_BAD)/tree/flow/settings.tcl
	@! cmp -s $(STRIP_INPUTS_BAD)/settings.tcl $(STRIP_INPUTS_BAD)/tree/flow/settings.tcl \
	    || { echo "check-strip-inputs-fail: the copy's flow/settings.tcl is unchanged"; exit 1; }
	@if $(call CHECK_STRIP_INPUTS,$(STRIP_INPUTS_BAD)/tree,$(STRIP_INPUTS_BAD)/flow) > $(STRIP_INPUTS_BAD)/check.out 2>&1; \
	    then echo "check-strip-inputs-fail: the copy passed"; exit 1; fi
	@fault="^strip inputs FAIL: [a-z_]*: flow/settings.tcl differs from $(STRIP_COMMIT)$$"; \
	    test "$$(grep -c "$$fault" $(STRIP_INPUTS_BAD)/check.out)" = "$$(grep -c '  flow/settings.tcl$$' $(STRIP_INPUTS))" \
	    && test "$$(grep -c '^strip inputs FAIL' $(STRIP_INPUTS_BAD)/check.out)" = "$$(grep -c "$$fault" $(STRIP_INPUTS_BAD)/check.out)" \
	    || { echo "check-strip-inputs-fail: failed for another reason"; cat $(STRIP_INPUTS_BAD)/check.out; exit 1; }; \
	    grep -m1 "$$fault" $(STRIP_INPUTS_BAD)/check.out
	@tail -1 $(STRIP_INPUTS_BAD)/check.out
	@echo "check-strip-inputs-fail: the copy with place_density 0.63 in flow/settings.tcl fails as it must"
# ---- Release 4.0: the slice in a 2:1 outline ----
# The derivative is the same netlist on a layout of its own, in its own folder. Its floorplan,
# pins, port stage and hold procedure are the level's own (flow/2to1/), read after the shared
# settings and procedures, so the strip's stage inputs stay as released. Each target below runs
# this Makefile again for the level, where the flow's rules build the derivative's stages.
DERIVATIVE_DIR := build/2to1
DERIVATIVE_MAKE = $(MAKE) --no-print-directory LEVEL=2to1 FLOW_DIR=$(DERIVATIVE_DIR) CHECKS_DIR=$(DERIVATIVE_DIR)/checks \
    SIM_DIR=$(DERIVATIVE_DIR)/tb BASE_DIGEST=$(DERIVATIVE_DIGEST) POWER_RUN=build/signoff/mds_2to1_1200mhz \
    POWER_CONFIG=signoff/mds_2to1_1200mhz.toml EARLY_CONFIG=signoff/mds_2to1_1200mhz.toml
DERIVATIVE_CONFIGS := signoff/mds_2to1_1200mhz.toml signoff/mds_2to1.toml
DERIVATIVE_DIGEST := flow/2to1/base_layers.digest

.PHONY: derivative-layout derivative-handoff check-output-drivers-2to1 check-output-drivers-2to1-placed \
    check-output-drivers-2to1-fail
derivative-layout:
	$(DERIVATIVE_MAKE) final
derivative-handoff: derivative-handoff-views
derivative-%:
	$(DERIVATIVE_MAKE) $*

# Output drivers
# The port stage gives every output its buffer, so the rule of release 3.1 holds on the placed
# and the final layout without a change.
check-output-drivers-2to1-placed: scripts/output_drivers.py
	$(CHECK_DRIVERS) --def $(DERIVATIVE_DIR)/5_place.def --netlist $(DERIVATIVE_DIR)/5_place.v | tail -1
check-output-drivers-2to1: check-output-drivers-2to1-placed
	$(CHECK_DRIVERS) --def $(DERIVATIVE_DIR)/final/mds.def --netlist $(DERIVATIVE_DIR)/final/mds.v \
	    --table $(DERIVATIVE_DIR)/reports/drivers.txt | tail -1

# The rule must fail on a copy of the final layout whose buffer at cluster_ready is a hold cell.
DERIVATIVE_DRIVERS_BAD := $(DERIVATIVE_DIR)/bad/drivers
check-output-drivers-2to1-fail: scripts/output_drivers.py
	@rm -rf $(DERIVATIVE_DRIVERS_BAD) && mkdir -p $(DERIVATIVE_DRIVERS_BAD)
	@sed 's/^\( *- output_cluster_ready \)BUFx2_ASAP7_75t_L /\1HB1xp67_ASAP7_75t_L /' $(DERIVATIVE_DIR)/final/mds.def \
	    > $(DERIVATIVE_DRIVERS_BAD)/hold_cell.def
	@! cmp -s $(DERIVATIVE_DIR)/final/mds.def $(DERIVATIVE_DRIVERS_BAD)/hold_cell.def \
	    || { echo "check-output-drivers-2to1-fail: no buffer at cluster_ready to change"; exit 1; }
	@if $(CHECK_DRIVERS) --def $(DERIVATIVE_DRIVERS_BAD)/hold_cell.def --netlist $(DERIVATIVE_DIR)/final/mds.v \
	    > $(DERIVATIVE_DRIVERS_BAD)/hold_cell.out 2>&1; then echo "check-output-drivers-2to1-fail: a hold cell as driver passed"; exit 1; fi
	@grep -q "cluster_ready: driven by output_cluster_ready, a hold cell" $(DERIVATIVE_DRIVERS_BAD)/hold_cell.out \
	    && test "$$(grep -c '^output drivers FAIL: [a-z]' $(DERIVATIVE_DRIVERS_BAD)/hold_cell.out)" = 1 \
	    || { echo "check-output-drivers-2to1-fail: failed for another reason"; grep FAIL $(DERIVATIVE_DRIVERS_BAD)/hold_cell.out; exit 1; }
	@grep -m1 "cluster_ready: driven by" $(DERIVATIVE_DRIVERS_BAD)/hold_cell.out
	@echo "check-output-drivers-2to1-fail: the layout with a hold cell at cluster_ready fails as it must"

# Pins
# The derivative's layout and abstract must have every signal pin where its pin table puts it,
# and the table must keep each port on its interface edge and layer and each bus in bit order at
# one spacing. PINS_DEF may name the placed DEF instead, with PINS_LEF left empty.
PINS_TABLE ?= flow/2to1/pin_table.txt
PINS_DEF ?= $(DERIVATIVE_DIR)/final/mds.def
PINS_LEF ?= $(DERIVATIVE_DIR)/handoff/mds.lef
CHECK_PINS := python3 scripts/check_pin_table.py

.PHONY: check-pins-2to1 check-pins-2to1-fail check-pins-2to1-placed
check-pins-2to1: $(PINS_TABLE) $(PINS_DEF) $(PINS_LEF) scripts/check_pin_table.py
	$(CHECK_PINS) --table $(PINS_TABLE) --def $(PINS_DEF) $(if $(PINS_LEF),--lef $(PINS_LEF)) --rules

# The comparison must fail on a copy of the DEF where candidate_data[3] and [4] have exchanged
# places, and the rules on a copy of the table with the same exchange, each with exactly the
# lines below (numbers left out). The rules take the die of PINS_DEF, whose lower left corner
# must be at 0 0.
PINS_BAD := $(DERIVATIVE_DIR)/bad/pins
PINS_DIE = $(shell awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } \
    /^DIEAREA/ { if ($$3 == 0 && $$4 == 0) printf "%.4f %.4f", $$7 / units, $$8 / units; exit }' $(PINS_DEF))
# A copy of a DEF, and one of a pin table, with the places of candidate_data[3] and [4] exchanged.
# The DEF's pins are found after a newline, never at ^ under /m, because perl then scans the
# whole file ahead of every line and takes minutes.
EXCHANGE_DEF_PINS = perl -0pe 'my $$text = $$_; \
    my %at = map { $$text =~ /\n\s*- candidate_data\[$$_\] [^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+ -?\d+) \)/ \
        ? ($$_ => $$1) : die "no placed candidate_data[$$_]\n" } 3, 4; \
    s/(\n\s*- candidate_data\[([34])\] [^;]*?\+ (?:PLACED|FIXED|COVER) \( )-?\d+ -?\d+/$$1 . $$at{$$2 == 3 ? 4 : 3}/ge' \
    $(1) > $(2)
EXCHANGE_TABLE_ROWS = perl -0pe 'my $$text = $$_; \
    my %at = map { $$text =~ /^candidate_data\[$$_\] (\S+(?: \S+){4})\n/m ? ($$_ => $$1) : die "no row candidate_data[$$_]\n" } 3, 4; \
    s/^(candidate_data\[([34])\]) \S+(?: \S+){4}\n/"$$1 " . $$at{$$2 == 3 ? 4 : 3} . "\n"/mge' \
    $(1) > $(2)
PINS_FAULTS = grep '^pins FAIL: [a-z]' $(1) | sed -E 's/[0-9]+\.[0-9]+/N/g' | paste -sd '|'
PINS_DEF_FAULTS := pins FAIL: candidate_data[3] in the DEF at (N, N) um, the table gives (N, N) um|$\
    pins FAIL: candidate_data[4] in the DEF at (N, N) um, the table gives (N, N) um
PINS_TABLE_FAULTS := pins FAIL: candidate_data[3], candidate_data[4] out of bit order on the north edge
check-pins-2to1-fail: $(PINS_TABLE) $(PINS_DEF) $(PINS_LEF) scripts/check_pin_table.py
	@rm -rf $(PINS_BAD) && mkdir -p $(PINS_BAD)

	@# layout: the two pins' placements exchanged
	@$(call EXCHANGE_DEF_PINS,$(PINS_DEF),$(PINS_BAD)/exchanged.def)
	@! cmp -s $(PINS_DEF) $(PINS_BAD)/exchanged.def || { echo "check-pins-2to1-fail: the DEF copy has no fault"; exit 1; }
	@if $(CHECK_PINS) --table $(PINS_TABLE) --def $(PINS_BAD)/exchanged.def $(if $(PINS_LEF),--lef $(PINS_LEF)) \
	    > $(PINS_BAD)/exchanged_def.out 2>&1; then echo "check-pins-2to1-fail: the DEF copy passed"; exit 1; fi
	@test "$$($(call PINS_FAULTS,$(PINS_BAD)/exchanged_def.out))" = "$(PINS_DEF_FAULTS)" \
	    || { echo "check-pins-2to1-fail: the DEF copy failed for another reason"; cat $(PINS_BAD)/exchanged_def.out; exit 1; }
	@grep '^pins FAIL: [a-z]' $(PINS_BAD)/exchanged_def.out | sed 's/^/exchanged.def: /'

	@# rules: the two rows' places exchanged
	@$(call EXCHANGE_TABLE_ROWS,$(PINS_TABLE),$(PINS_BAD)/exchanged_table.txt)
	@! cmp -s $(PINS_TABLE) $(PINS_BAD)/exchanged_table.txt || { echo "check-pins-2to1-fail: the table copy has no fault"; exit 1; }
	@if $(CHECK_PINS) --table $(PINS_BAD)/exchanged_table.txt --rules --die $(PINS_DIE) \
	    > $(PINS_BAD)/exchanged_table.out 2>&1; then echo "check-pins-2to1-fail: the table copy passed the rules"; exit 1; fi
	@test "$$($(call PINS_FAULTS,$(PINS_BAD)/exchanged_table.out))" = "$(PINS_TABLE_FAULTS)" \
	    || { echo "check-pins-2to1-fail: the table copy failed for another reason"; cat $(PINS_BAD)/exchanged_table.out; exit 1; }
	@grep '^pins FAIL: [a-z]' $(PINS_BAD)/exchanged_table.out | sed 's/^/exchanged_table.txt: /'
	@echo "check-pins-2to1-fail: both copies fail as they must"

# The placed layout's pins, with no abstract yet, in CI
check-pins-2to1-placed:
	$(MAKE) --no-print-directory check-pins-2to1 PINS_DEF=$(DERIVATIVE_DIR)/5_place.def PINS_LEF=

# ---- Test targets (sim, signoff, ci) ----
SIGNOFF_JOBS ?= 8
.PHONY: bench test ci signoff signoff-checks

# The bench, its coverage and mutants and the locked limits, as sign-off judges them, then the
# bench again at the 1.2 GHz bin's period
bench: check-design-bins
	signoff run signoff/mds.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench
	signoff run signoff/mds_1200mhz.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench_1200mhz

# The README's test command: everything that CI runs, with one summary line at the end. The 2:1
# layout runs there to global placement, as the strip does.
test ci:
	scripts/run_checks.sh bench sim-du4 sim-extra sim-bench-fail check-inside check-gates-fail flow-ci check-scan \
	    check-slvt check-latency check-scripts-fail check-floorplan-fail check-spares check-spares-fail \
	    check-design-bins-fail macro-accesses-fail check-strip-inputs check-strip-inputs-fail derivative-flow-ci \
	    derivative-check-floorplan-fail derivative-check-spares check-output-drivers-2to1-placed check-pins-2to1-placed

# Whole sign-off from a clean checkout to GDS, both products: the 3.0 layout rebuilt and held to
# its digest, release 3.1's change on it, the 2:1 layout, both speed grades' sign-off of each,
# and the own checks. A release run adds SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=
signoff: $(CHANGE_GDS)
	$(DERIVATIVE_MAKE) $(DERIVATIVE_DIR)/final/mds.gds
	status=0; for config in $(CHANGE_CONFIGS) $(DERIVATIVE_CONFIGS); do \
	    signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; done; \
	$(MAKE) signoff-checks || status=1; exit $$status

signoff-checks:
	scripts/run_checks.sh check-floorplan check-drivers-floorplan drivers-check-scan drivers-check-slvt check-latency \
	    sim-4state sim-random drivers-sim-4state-netlist drivers-check-scripts-fail drivers-sim-4state-netlist-fail \
	    check-floorplan-fail drivers-handoff-views drivers-check-handoff-fail sim-extra sim-bench-fail sim-long \
	    check-inside check-gates-fail check-dropin-fail drivers-check-spares drivers-check-spares-fail check-design-bins-fail \
	    check-digest check-digest-fail drivers-check-digest drivers-check-digest-fail macro-accesses-fail \
	    drivers-power-split drivers-power-split-fail drivers-check-port-arcs drivers-check-port-arcs-fail \
	    check-output-drivers check-output-drivers-fail drivers-equivalence check-strip-inputs check-strip-inputs-fail \
	    derivative-check-floorplan derivative-check-floorplan-fail derivative-$(EQUIVALENCE_TARGET) derivative-check-scan \
	    derivative-check-slvt derivative-sim-4state-netlist derivative-sim-4state-netlist-fail derivative-check-scripts-fail \
	    derivative-handoff-views derivative-check-handoff-fail derivative-check-spares derivative-check-spares-fail \
	    derivative-check-digest derivative-check-digest-fail derivative-power-split derivative-power-split-fail \
	    check-output-drivers-2to1 check-output-drivers-2to1-fail check-pins-2to1 check-pins-2to1-fail

# ---- end of test targets ----
