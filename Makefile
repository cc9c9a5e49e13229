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
# Each outline is a level with its own settings (flow/<level>/settings.tcl), which the shared
# settings read: the 5:1 strip (strip) and the 2:1 outline (2to1).
LEVEL ?= strip
export PLATFORM_DIR FLOW_DIR THREADS DESIGN_DESCRIPTION LEVEL

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/mds.sdc
LAYOUT_COMMON := flow/settings.tcl flow/$(LEVEL)/settings.tcl flow/common.tcl $(SDC)
PIN_TABLE := flow/$(LEVEL)/pin_table.txt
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
# Both outlines' layouts are the routed layouts of commit 9f77ee0 with the current netlist laid on
# them as a change (flow/netlist_change.tcl), which starts from their databases before fill.
# LAYOUT_CHANGE=0 lays the netlist out afresh from the floorplan.
LAYOUT_CHANGE ?= 1
BASE_LAYOUTS := build/base_layouts
CHANGE_BASE := $(BASE_LAYOUTS)/$(LEVEL)/9_eco.odb
HANDOFF_DIR := $(FLOW_DIR)/handoff
HANDOFF_VIEWS := $(HANDOFF_DIR)/views.done
# Ports of the workload run, whose activity drives the layout's power estimates
POWER_VCD := build/power/workload.vcd

include $(sort $(wildcard tools/*.mk))
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
KLAYOUT_VERSION := $(shell klayout -v 2>/dev/null)

$(eval $(call content_sum,synth,$(RTL) $(SDC) $(DESIGN_DESCRIPTION) $(SYNTH_SCRIPT),'DISTANCE_UNITS=$(DISTANCE_UNITS)' '$(SYNTH_VERSION)'))
$(eval $(call content_sum,floorplan,$(LAYOUT_COMMON) flow/floorplan.tcl flow/pins.tcl $(PIN_TABLE) flow/power_grid.tcl,'$(LAYOUT_VERSION)'))
$(eval $(call content_sum,scan,$(LAYOUT_COMMON) flow/scan_insert.tcl,'$(LAYOUT_VERSION)'))
$(eval $(call content_sum,ports,$(LAYOUT_COMMON) flow/ports.tcl,'$(LAYOUT_VERSION)'))
$(eval $(call content_sum,global_place,$(LAYOUT_COMMON) flow/global_place.tcl,'$(LAYOUT_VERSION)'))
$(eval $(call content_sum,stitch,$(LAYOUT_COMMON) flow/scan_stitch.tcl,'$(LAYOUT_VERSION)'))
$(eval $(call content_sum,place,$(LAYOUT_COMMON) flow/detail_place.tcl flow/spares.tcl,'$(LAYOUT_VERSION)'))
$(eval $(call content_sum,place_report,$(LAYOUT_COMMON) flow/place_report.tcl,'$(LAYOUT_VERSION)'))
$(eval $(call content_sum,clock_tree,$(LAYOUT_COMMON) flow/clock_tree.tcl flow/trees.tcl,'$(LAYOUT_VERSION)'))
$(eval $(call content_sum,global_route,$(LAYOUT_COMMON) flow/global_route.tcl,'$(LAYOUT_VERSION)'))
$(eval $(call content_sum,detail_route,$(LAYOUT_COMMON) flow/detail_route.tcl flow/extract.tcl,'$(LAYOUT_VERSION)' '$(OPENROAD_VERSION)'))
$(eval $(call content_sum,change,$(LAYOUT_COMMON) flow/netlist_change.tcl flow/extract.tcl $(CHANGE_HOOK) $(CHANGE_BASE),'$(LAYOUT_VERSION)' '$(OPENROAD_VERSION)'))
$(SUMS)/change.sum: | $(BASE_LAYOUTS)/built
$(eval $(call content_sum,eco,$(LAYOUT_COMMON) flow/eco.tcl flow/hold_endpoints.tcl,'$(LAYOUT_VERSION)' '$(OPENROAD_VERSION)'))
$(eval $(call content_sum,fill,$(LAYOUT_COMMON) flow/fill.tcl,'$(LAYOUT_VERSION)'))
$(eval $(call content_sum,final,$(LAYOUT_COMMON) flow/final.tcl flow/extract.tcl,'$(LAYOUT_VERSION)' '$(OPENROAD_VERSION)'))
$(eval $(call content_sum,gds,flow/settings.tcl flow/$(LEVEL)/settings.tcl flow/merge_gds.py,'$(KLAYOUT_VERSION)'))
$(eval $(call content_sum,handoff,$(LAYOUT_COMMON) $(BIN_DESCRIPTIONS) flow/handoff.tcl $(HANDOFF_SETTINGS),'$(LAYOUT_VERSION)'))
$(eval $(call content_sum,equivalence,$(RTL) $(LAYOUT_COMMON) flow/functional_netlist.tcl,'DISTANCE_UNITS=$(DISTANCE_UNITS)' '$(SYNTH_VERSION)' '$(LAYOUT_VERSION)' '$(EQUIVALENCE_VERSION)'))
$(eval $(call content_sum,picture,flow/settings.tcl flow/$(LEVEL)/settings.tcl flow/picture.tcl,'$(OPENROAD_VERSION)'))
$(eval $(call content_sum,final_picture,flow/settings.tcl flow/$(LEVEL)/settings.tcl flow/picture.tcl,'$(OPENROAD_VERSION)'))

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN)
ports: $(PORTS)
place: $(PLACE_CHECKED)
cts: $(CLOCK_TREE)
route: $(ECO)
final: $(GDS)
handoff-views: $(HANDOFF_DIR)/passed
# The hand-off views of both products, the strip's and the 2:1 layout's (below)
handoff: handoff-views derivative-handoff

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
BASE_DIGEST := flow/$(LEVEL)/base_layers.digest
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

	@# timing view: the setup arc of cluster_valid 20 ps longer at SS. Where that rise table does
	@# not bind the port's slack, the change shows against the modes' own models alone.
	@$(call LONGER_SETUP_ARC,20,$(HANDOFF_DIR)/mds_SS.lib,$(HANDOFF_BAD)/mds_SS.lib)
	@! cmp -s $(HANDOFF_DIR)/mds_SS.lib $(HANDOFF_BAD)/mds_SS.lib || { echo "check-handoff-fail: no arc to change"; exit 1; }
	@if $(CHECK_VIEWS) timing --liberty $(HANDOFF_BAD)/mds_SS.lib --flat-from $(HANDOFF_CHECK)/views \
	    --work $(HANDOFF_BAD)/views > $(HANDOFF_BAD)/views.out 2>&1; then \
	    echo "check-handoff-fail: a changed setup arc passed"; exit 1; fi
	@grep -q "^views FAIL: SS \(cluster_valid setup clk\|arc cluster_valid clk setup_rising\)" $(HANDOFF_BAD)/views.out \
	    && ! grep "^views FAIL" $(HANDOFF_BAD)/views.out | grep -qv "cluster_valid" \
	    || { echo "check-handoff-fail: the timing check failed for another reason"; cat $(HANDOFF_BAD)/views.out; exit 1; }
	@echo "mds_SS.lib: $$(grep -m1 '^views FAIL' $(HANDOFF_BAD)/views.out)"
	@echo "check-handoff-fail: the four faults fail as they must"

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
TYPICAL_CONFIG ?= signoff/mds_typical_1200mhz.toml
power-typical: $(GDS)
	signoff run $(TYPICAL_CONFIG) -j $(SIGNOFF_JOBS) --only power --out build/signoff/$(notdir $(basename $(TYPICAL_CONFIG)))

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
KIT = $(shell echo 'source flow/settings.tcl; puts [$(1)]' | LEVEL=$(LEVEL) tclsh)
GDS_MERGE = klayout -zz -r flow/merge_gds.py -rd tech=$(call KIT,set klayout_tech) \
	    -rd lefs="$(call KIT,concat $$tech_lef $$cell_lefs $$macro_lef)" -rd cell_gds="$(call KIT,set cell_gds)" \
	    -rd allow_empty=$(call KIT,set gds_allow_empty) -rd top=mds \
	    -rd def_file=$(1) -rd out=$(2) > $(3) 2>&1 || { tail -5 $(3); exit 1; }; tail -1 $(3)
$(GDS): $(SUMS)/gds.sum $(FINAL)
	@$(call GDS_MERGE,$(FINAL_DIR)/mds.def,$@,$(LOGS)/gds.log)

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
	env -u MAKEFLAGS -u MFLAGS -u FLOW_DIR -u DESIGN_DESCRIPTION -u LEVEL $(MAKE) -C $(RELEASE_1_2)/src eco THREADS=8 > $(RELEASE_1_2)/build.log 2>&1 \
	    || { tail -20 $(RELEASE_1_2)/build.log; exit 1; }
	echo "$(RELEASE_1_2_DEF_MD5)  $(RELEASE_1_2)/src/build/eco/final/mds.def" | md5sum --check --strict \
	    || { echo "release-1.2: the rebuilt DEF is not release 1.2's"; exit 1; }
	cp $(RELEASE_1_2)/src/build/eco/final/mds.def $@

# ---- Release 4.0's layouts, the references of both outlines ----
# Release 4.0 is rebuilt from its own commit in a tree of its own under build/, at the 8 threads
# of its release run, and must give that run's DEFs (r48): release 3.1's strip, which 4.0 ships,
# and the 2:1 layout. Their final DEFs and parasitics, and the SS and FF timing views of their
# hand-off, stay in strip/ and 2to1/.
RELEASE_4_0_COMMIT := 1eca543
RELEASE_4_0 := build/release_4.0
RELEASE_4_0_STRIP_MD5 := 11579f4db06779050a598a6512657ccd
RELEASE_4_0_2TO1_MD5 := b258b659edd29bd0a6cc28ce9d222d40

.PHONY: release-4.0
release-4.0: $(RELEASE_4_0)/built
$(RELEASE_4_0)/built:
	rm -rf $(RELEASE_4_0) && mkdir -p $(RELEASE_4_0)/src $(RELEASE_4_0)/strip $(RELEASE_4_0)/2to1
	git archive $(RELEASE_4_0_COMMIT) | tar -x -C $(RELEASE_4_0)/src
	env -u MAKEFLAGS -u MFLAGS -u FLOW_DIR -u DESIGN_DESCRIPTION -u LEVEL $(MAKE) -C $(RELEASE_4_0)/src \
	    drivers-layout derivative-layout drivers-handoff-views derivative-handoff-views THREADS=8 \
	    > $(RELEASE_4_0)/build.log 2>&1 || { tail -20 $(RELEASE_4_0)/build.log; exit 1; }
	echo "$(RELEASE_4_0_STRIP_MD5)  $(RELEASE_4_0)/src/build/drivers/final/mds.def" | md5sum --check --strict \
	    || { echo "release-4.0: the rebuilt strip is not release 3.1's"; exit 1; }
	echo "$(RELEASE_4_0_2TO1_MD5)  $(RELEASE_4_0)/src/build/2to1/final/mds.def" | md5sum --check --strict \
	    || { echo "release-4.0: the rebuilt 2:1 layout is not release 4.0's"; exit 1; }
	cp $(RELEASE_4_0)/src/build/drivers/final/mds.def $(RELEASE_4_0)/src/build/drivers/final/mds.spef \
	    $(RELEASE_4_0)/src/build/drivers/handoff/mds_SS.lib $(RELEASE_4_0)/src/build/drivers/handoff/mds_FF.lib $(RELEASE_4_0)/strip/
	cp $(RELEASE_4_0)/src/build/2to1/final/mds.def $(RELEASE_4_0)/src/build/2to1/final/mds.spef \
	    $(RELEASE_4_0)/src/build/2to1/handoff/mds_SS.lib $(RELEASE_4_0)/src/build/2to1/handoff/mds_FF.lib $(RELEASE_4_0)/2to1/
	touch $@

# ---- The layouts of commit 9f77ee0, the base of the netlist change ----
# They are rebuilt from their own commit in a tree of their own under build/, at 8 threads, and
# must give the final DEFs of runs r64 (the strip) and r65 (the 2:1 outline). Their routed
# databases before fill stay in strip/ and 2to1/.
BASE_LAYOUTS_COMMIT := 9f77ee0
BASE_LAYOUTS_STRIP_MD5 := af29867b3713900fbd0ca35f68923294
BASE_LAYOUTS_2TO1_MD5 := 7e45e5aaf80f60ea09f484411c76ee05

.PHONY: base-layouts
base-layouts: $(BASE_LAYOUTS)/built
$(BASE_LAYOUTS)/built:
	rm -rf $(BASE_LAYOUTS) && mkdir -p $(BASE_LAYOUTS)/src $(BASE_LAYOUTS)/strip $(BASE_LAYOUTS)/2to1
	git archive $(BASE_LAYOUTS_COMMIT) | tar -x -C $(BASE_LAYOUTS)/src
	env -u MAKEFLAGS -u MFLAGS -u FLOW_DIR -u DESIGN_DESCRIPTION -u LEVEL $(MAKE) -C $(BASE_LAYOUTS)/src \
	    final derivative-layout THREADS=8 > $(BASE_LAYOUTS)/build.log 2>&1 || { tail -20 $(BASE_LAYOUTS)/build.log; exit 1; }
	echo "$(BASE_LAYOUTS_STRIP_MD5)  $(BASE_LAYOUTS)/src/build/flow/final/mds.def" | md5sum --check --strict \
	    || { echo "base-layouts: the rebuilt strip is not that of r64"; exit 1; }
	echo "$(BASE_LAYOUTS_2TO1_MD5)  $(BASE_LAYOUTS)/src/build/2to1/final/mds.def" | md5sum --check --strict \
	    || { echo "base-layouts: the rebuilt 2:1 layout is not that of r65"; exit 1; }
	cp $(BASE_LAYOUTS)/src/build/flow/9_eco.odb $(BASE_LAYOUTS)/strip/
	cp $(BASE_LAYOUTS)/src/build/2to1/9_eco.odb $(BASE_LAYOUTS)/2to1/
	touch $@

# The clock arcs of the ports in the hand-off views of a layout against those of the outline's
# release 4.0 layout, as ranges by port group, for the integration notes
.PHONY: port-arcs
port-arcs: $(HANDOFF_DIR)/passed $(RELEASE_4_0)/built scripts/port_arcs.py
	python3 scripts/port_arcs.py --summary --views $(RELEASE_4_0)/$(LEVEL) > $(REPORTS)/port_arcs_4.0.txt
	python3 scripts/port_arcs.py --summary --views $(HANDOFF_DIR) > $(REPORTS)/port_arcs.txt
	paste -d'\n' $(REPORTS)/port_arcs_4.0.txt $(REPORTS)/port_arcs.txt

# The drop-in check must fail on a copy of the strip's layout whose M9 straps are 1 um further
# east.
DROPIN_BAD := build/dropin_bad
DROPIN_CONFIG ?= signoff/mds_1200mhz.toml
DROPIN_LAYOUT ?= $(FINAL_DIR)
check-dropin-fail: $(GDS)
	rm -rf $(DROPIN_BAD) && mkdir -p $(DROPIN_BAD)
	python3 scripts/shift_layer.py --layer M9 --dx 1.0 $(DROPIN_LAYOUT)/mds.def $(DROPIN_BAD)/mds.def
	cp $(DROPIN_LAYOUT)/mds.gds $(DROPIN_BAD)/mds.gds
	if signoff run $(DROPIN_CONFIG) --only frozen -D layout=$(DROPIN_BAD) --out build/signoff/dropin_bad \
	    > $(DROPIN_BAD)/signoff.log 2>&1; then echo "check-dropin-fail: a layout with moved M9 straps passed"; exit 1; fi
	@grep -q "fail layer/M9:" $(DROPIN_BAD)/signoff.log \
	    || { echo "check-dropin-fail: failed for another reason"; tail -20 $(DROPIN_BAD)/signoff.log; exit 1; }
	@grep -m 1 "fail layer/M9:" $(DROPIN_BAD)/signoff.log | sed 's/^ *//'
	@echo "check-dropin-fail: the layout with moved M9 straps fails the drop-in check as it must"

# ---- Output drivers ----
# The port stage gives every output a buffer of its own next to its pin, and the hold procedure
# puts an output's hold cell ahead of it, so the rule of release 3.1 holds on the placed and the
# final layout of each outline without a change.
CHECK_DRIVERS = python3 scripts/output_drivers.py --lef $(call KIT,concat $$cell_lefs $$macro_lef)

.PHONY: check-output-drivers check-output-drivers-placed check-output-drivers-fail
check-output-drivers-placed: $(PLACE_CHECKED) scripts/output_drivers.py
	$(CHECK_DRIVERS) --def $(FLOW_DIR)/5_place.def --netlist $(FLOW_DIR)/5_place.v | tail -1
check-output-drivers: check-output-drivers-placed $(FINAL)
	$(CHECK_DRIVERS) --def $(FINAL_DIR)/mds.def --netlist $(FINAL_DIR)/mds.v --table $(REPORTS)/drivers.txt | tail -1

# The rule must fail on a copy of the final layout whose buffer at cluster_ready is a hold cell.
DRIVERS_BAD := $(FLOW_DIR)/bad/drivers
check-output-drivers-fail: $(FINAL) scripts/output_drivers.py
	@rm -rf $(DRIVERS_BAD) && mkdir -p $(DRIVERS_BAD)
	@sed 's/^\( *- output_cluster_ready \)BUFx2_ASAP7_75t_L /\1HB1xp67_ASAP7_75t_L /' $(FINAL_DIR)/mds.def \
	    > $(DRIVERS_BAD)/hold_cell.def
	@! cmp -s $(FINAL_DIR)/mds.def $(DRIVERS_BAD)/hold_cell.def \
	    || { echo "check-output-drivers-fail: no buffer at cluster_ready to change"; exit 1; }
	@if $(CHECK_DRIVERS) --def $(DRIVERS_BAD)/hold_cell.def --netlist $(FINAL_DIR)/mds.v \
	    > $(DRIVERS_BAD)/hold_cell.out 2>&1; then echo "check-output-drivers-fail: a hold cell as driver passed"; exit 1; fi
	@grep -q "cluster_ready: driven by output_cluster_ready, a hold cell" $(DRIVERS_BAD)/hold_cell.out \
	    && test "$$(grep -c '^output drivers FAIL: [a-z]' $(DRIVERS_BAD)/hold_cell.out)" = 1 \
	    || { echo "check-output-drivers-fail: failed for another reason"; grep FAIL $(DRIVERS_BAD)/hold_cell.out; exit 1; }
	@grep -m1 "cluster_ready: driven by" $(DRIVERS_BAD)/hold_cell.out
	@echo "check-output-drivers-fail: the layout with a hold cell at cluster_ready fails as it must"

# ---- Clock insertion delay at the port registers ----
# The chip balances its clock trees to the insertion delays of the slice's views, so a new layout
# of an outline must keep the mean arrival of clk and hclk at the port registers within 10 ps of
# the outline's last release, at SS and FF. INSERTION_LAYOUT and INSERTION_REFERENCE name final
# folders (mds.def and mds.spef), and both are measured by the same script. The references are
# release 4.0's layouts: release 3.1's strip, which 4.0 ships, and the 2:1 layout.
.PHONY: insertion-reports check-insertion check-insertion-fail
INSERTION_LAYOUT ?= $(FINAL_DIR)
INSERTION_REFERENCE ?= $(RELEASE_4_0)/$(LEVEL)
INSERTION_TOLERANCE ?= 10
INSERTION_DIR := $(FLOW_DIR)/insertion
INSERTION_INPUTS := scripts/clock_insertion.tcl flow/settings.tcl $(SDC) design_1200mhz.json /opt/signoff/sdc.tcl
CHECK_INSERTION = python3 scripts/check_insertion.py --tolerance $(INSERTION_TOLERANCE)

# The reports of the layout in final folder $(1) in folder $(2), one session a corner, because the
# clock latencies of two loaded corners mix. The constraints are the 1.2 GHz bin's, as the layout
# flow reads them.
INSERTION_SESSIONS = rm -rf $(2) && mkdir -p $(2) && for corner in slow fast; do \
    DESIGN_DESCRIPTION=design_1200mhz.json DEF=$(1)/mds.def SPEF=$(1)/mds.spef CORNER=$$corner \
    REPORT=$(2)/insertion_$$corner.txt openroad -no_splash -threads $(THREADS) -exit scripts/clock_insertion.tcl \
    > $(2)/insertion_$$corner.log 2>&1 || { echo "insertion: the $$corner session on $(1) failed (log $(2)/insertion_$$corner.log)"; \
    grep -m3 "^Error\|ERROR" $(2)/insertion_$$corner.log; exit 1; }; done

# Both layouts' reports stand until the sum of their layout files and the measuring inputs changes.
define insertion_reports
$(eval $(call content_sum,insertion_$(1),$(2)/mds.def $(2)/mds.spef $(INSERTION_INPUTS),'$(OPENROAD_VERSION)'))
$(INSERTION_DIR)/$(1)/insertion_slow.txt $(INSERTION_DIR)/$(1)/insertion_fast.txt &: $(SUMS)/insertion_$(1).sum
	@$$(call INSERTION_SESSIONS,$(2),$(INSERTION_DIR)/$(1))
endef
$(eval $(call insertion_reports,layout,$(INSERTION_LAYOUT)))
$(eval $(call insertion_reports,reference,$(INSERTION_REFERENCE)))
$(SUMS)/insertion_layout.sum: $(if $(filter $(FINAL_DIR),$(INSERTION_LAYOUT)),$(FINAL))
$(SUMS)/insertion_reference.sum: $(if $(filter $(RELEASE_4_0)/%,$(INSERTION_REFERENCE)),$(RELEASE_4_0)/built)
INSERTION_LAYOUT_REPORTS := $(INSERTION_DIR)/layout/insertion_slow.txt $(INSERTION_DIR)/layout/insertion_fast.txt
INSERTION_REFERENCE_REPORTS := $(INSERTION_DIR)/reference/insertion_slow.txt $(INSERTION_DIR)/reference/insertion_fast.txt

insertion-reports: $(INSERTION_LAYOUT_REPORTS)
	@grep -h "^insertion " $^

check-insertion: $(INSERTION_LAYOUT_REPORTS) $(INSERTION_REFERENCE_REPORTS) scripts/check_insertion.py
	$(CHECK_INSERTION) --layout $(INSERTION_DIR)/layout --reference $(INSERTION_DIR)/reference

# The check must fail, naming clk alone, on a copy of the layout whose root buffer of the clk tree
# (the one cell on the clk pin's net) is an x2 buffer of the same threshold. The copy keeps the
# layout's parasitics. The layout's own reports are its reference here, and must pass against
# themselves.
INSERTION_BAD := $(INSERTION_DIR)/bad
check-insertion-fail: $(INSERTION_LAYOUT_REPORTS) scripts/check_insertion.py
	@rm -rf $(INSERTION_BAD) && mkdir -p $(INSERTION_BAD)/final
	@root=$$(perl -ne 'if (/^NETS /../^END NETS/ and /^\s*- \S+ (.*\( PIN clk \).*)/) { \
	    print join(" ", grep { $$_ ne "PIN" } $$1 =~ /\( (\S+) \S+ \)/g), "\n"; exit }' $(INSERTION_LAYOUT)/mds.def); \
	    test -n "$$root" -a "$$(wc -w <<< "$$root")" = 1 \
	    || { echo "check-insertion-fail: the clk pin's net has cells '$$root', not one root buffer"; exit 1; }; \
	    ROOT=$$root perl -pe 's/^(\s*- \Q$$ENV{ROOT}\E )BUFx\w+_ASAP7_75t_(\w+) /$${1}BUFx2_ASAP7_75t_$$2 /' \
	    $(INSERTION_LAYOUT)/mds.def > $(INSERTION_BAD)/final/mds.def; \
	    ! cmp -s $(INSERTION_LAYOUT)/mds.def $(INSERTION_BAD)/final/mds.def \
	    || { echo "check-insertion-fail: the root buffer $$root is no larger buffer to change"; exit 1; }; \
	    for def in $(INSERTION_LAYOUT)/mds.def $(INSERTION_BAD)/final/mds.def; do \
	    ROOT=$$root perl -ne 'if (/^\s*- \Q$$ENV{ROOT}\E (\S+) /) { print "$$1\n"; exit }' $$def; done \
	    | paste -sd' ' | sed "s/^/check-insertion-fail: root buffer $$root from /; s/ \([^ ]*\)$$/ to \1/"
	@ln -s $(abspath $(INSERTION_LAYOUT))/mds.spef $(INSERTION_BAD)/final/mds.spef
	@$(CHECK_INSERTION) --layout $(INSERTION_DIR)/layout --reference $(INSERTION_DIR)/layout > $(INSERTION_BAD)/unchanged.out \
	    || { echo "check-insertion-fail: the layout fails against itself"; cat $(INSERTION_BAD)/unchanged.out; exit 1; }
	@$(call INSERTION_SESSIONS,$(INSERTION_BAD)/final,$(INSERTION_BAD)/reports)
	@if $(CHECK_INSERTION) --layout $(INSERTION_BAD)/reports --reference $(INSERTION_DIR)/layout > $(INSERTION_BAD)/check.out 2>&1; \
	    then echo "check-insertion-fail: the weak root buffer passed"; cat $(INSERTION_BAD)/check.out; exit 1; fi
	@test "$$(grep -Ec '^insertion FAIL: clk (SS|FF): ' $(INSERTION_BAD)/check.out)" -ge 1 \
	    && test "$$(grep -c '^insertion FAIL' $(INSERTION_BAD)/check.out)" = "$$(grep -Ec '^insertion FAIL: clk (SS|FF): ' $(INSERTION_BAD)/check.out)" \
	    || { echo "check-insertion-fail: failed for another reason"; cat $(INSERTION_BAD)/check.out; exit 1; }
	@grep '^insertion FAIL' $(INSERTION_BAD)/check.out
	@tail -1 $(INSERTION_BAD)/check.out
	@echo "check-insertion-fail: the layout with a weak clk root buffer fails as it must"

# ---- IR drop shares ----
# Each outline's static IR drop inside the slice, rail by rail, in the sign-off runs of both
# grades, must stay within the share that its integration notes gave it, because the chip's grid
# was planned to the rest.
IR_SHARES := $(if $(filter 2to1,$(LEVEL)),VDD=0.74 VSS=0.56,VDD=0.50 VSS=0.50)
IR_RUNS ?= build/signoff/mds_1200mhz build/signoff/mds
CHECK_IR_SHARE = python3 scripts/check_ir_share.py $(addprefix --share ,$(IR_SHARES))

.PHONY: check-ir-share check-ir-share-fail
check-ir-share: scripts/check_ir_share.py
	for run in $(IR_RUNS); do $(CHECK_IR_SHARE) --report $$run/report.json || exit 1; done

# The check must fail on a copy of the first run's report whose VSS drop is 0.06 points over its
# share.
IR_SHARE_BAD := $(FLOW_DIR)/bad/ir_share
check-ir-share-fail: scripts/check_ir_share.py
	@rm -rf $(IR_SHARE_BAD) && mkdir -p $(IR_SHARE_BAD)
	@share=$$(echo "$(IR_SHARES)" | sed -n 's/.*VSS=\([0-9.]*\).*/\1/p'); \
	    python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	        item = [item for item in report["checks"]["ir"]["items"] if item["name"] == "drop/VSS"][0]; \
	        item["text"] = "%.5f %% (at most 3), planted" % (float(sys.argv[2]) + 0.06); \
	        json.dump(report, open(sys.argv[3], "w"))' $(firstword $(IR_RUNS))/report.json $$share $(IR_SHARE_BAD)/report.json
	@if $(CHECK_IR_SHARE) --report $(IR_SHARE_BAD)/report.json > $(IR_SHARE_BAD)/check.out 2>&1; then \
	    echo "check-ir-share-fail: a VSS drop over its share passed"; exit 1; fi
	@grep -q "^ir share FAIL: VSS: " $(IR_SHARE_BAD)/check.out && test "$$(grep -c '^ir share FAIL: [A-Z]*:' $(IR_SHARE_BAD)/check.out)" = 1 \
	    || { echo "check-ir-share-fail: failed for another reason"; cat $(IR_SHARE_BAD)/check.out; exit 1; }
	@grep -m1 "^ir share FAIL: VSS" $(IR_SHARE_BAD)/check.out
	@echo "check-ir-share-fail: the report with VSS over its share fails as it must"

# ---- The 2:1 outline ----
# The 2:1 layout is the same netlist on the flow's stages with the level's settings (flow/2to1/),
# in its own folder. Each target below runs this Makefile again for the level.
DERIVATIVE_DIR := build/2to1
DERIVATIVE_MAKE = $(MAKE) --no-print-directory LEVEL=2to1 FLOW_DIR=$(DERIVATIVE_DIR) CHECKS_DIR=$(DERIVATIVE_DIR)/checks \
    SIM_DIR=$(DERIVATIVE_DIR)/tb POWER_RUN=build/signoff/mds_2to1_1200mhz \
    POWER_CONFIG=signoff/mds_2to1_1200mhz.toml EARLY_CONFIG=signoff/mds_2to1_1200mhz.toml \
    IR_RUNS="build/signoff/mds_2to1_1200mhz build/signoff/mds_2to1" TYPICAL_CONFIG=signoff/mds_2to1_typical_1200mhz.toml
DERIVATIVE_CONFIGS := signoff/mds_2to1_1200mhz.toml signoff/mds_2to1.toml

.PHONY: derivative-layout derivative-handoff
derivative-layout:
	$(DERIVATIVE_MAKE) final
derivative-handoff: derivative-handoff-views
derivative-%:
	$(DERIVATIVE_MAKE) $*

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

# The README's test command: everything that CI runs, with one summary line at the end. Both
# outlines run there to global placement.
test ci:
	scripts/run_checks.sh bench sim-du4 sim-extra sim-bench-fail check-inside check-gates-fail sim-fabric-reset \
	    sim-fabric-reset-fail flow-ci check-scan check-slvt check-latency check-scripts-fail check-floorplan-fail \
	    check-spares check-spares-fail check-design-bins-fail macro-accesses-fail check-output-drivers-placed \
	    derivative-flow-ci derivative-check-floorplan-fail derivative-check-spares derivative-check-output-drivers-placed \
	    check-pins-2to1-placed

# Whole sign-off from a clean checkout to GDS, both products at both speed grades, and the own
# checks of each. A release run adds SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=
STRIP_CONFIGS := signoff/mds_1200mhz.toml signoff/mds.toml
signoff: $(GDS) $(RELEASE_1_2)/mds.def $(RELEASE_4_0)/built
	$(DERIVATIVE_MAKE) $(DERIVATIVE_DIR)/final/mds.gds
	status=0; for config in $(STRIP_CONFIGS) $(DERIVATIVE_CONFIGS); do \
	    signoff run $$config -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; done; \
	$(MAKE) signoff-checks || status=1; exit $$status

# The checks that each outline's layout takes, and those of the design
PRODUCT_CHECKS := check-floorplan check-floorplan-fail $(EQUIVALENCE_TARGET) check-scan check-slvt sim-4state-netlist \
    sim-4state-netlist-fail check-scripts-fail handoff-views check-handoff-fail check-spares check-spares-fail \
    check-digest check-digest-fail power-split power-split-fail check-output-drivers check-output-drivers-fail \
    check-ir-share check-ir-share-fail check-insertion check-insertion-fail
signoff-checks:
	scripts/run_checks.sh check-latency sim-4state sim-random sim-extra sim-bench-fail sim-long check-inside \
	    check-gates-fail sim-fabric-reset sim-fabric-reset-fail check-design-bins-fail macro-accesses-fail \
	    $(PRODUCT_CHECKS) check-dropin-fail $(addprefix derivative-,$(PRODUCT_CHECKS)) check-pins-2to1 check-pins-2to1-fail

# ---- end of test targets ----
