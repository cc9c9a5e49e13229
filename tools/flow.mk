# Synthesis (gatesyn), layout (laypnr) and equivalence (eqcheck) commands of the flow

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>/dev/null)
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit -log $(LOGS)/$(1).log flow/$(1).tcl > /dev/null

# Synthesis at the slow corner
# gatesyn only warns (SDC-002) where a line of the constraints fails, such as a missing design
# description, and would go on without the compute clock, so the run fails on such a warning.
$(SYNTH_NETLIST): $(SUMS)/synth.sum
	@mkdir -p $(@D) $(LOGS)
	gatesyn $(SYNTH_SCRIPT) $(@D) $(THREADS) "DISTANCE_UNITS $(DISTANCE_UNITS)" $(RTL) > $(LOGS)/synth.log 2>&1
	@! grep -h "SDC-002.*$(SDC):" $(LOGS)/synth.log
	@grep -h "FLOW-040" $(LOGS)/synth.log

# Layout stages, each saving its database and DEF in $(FLOW_DIR)
$(FLOORPLAN): $(SUMS)/floorplan.sum $(SYNTH_NETLIST)
	@mkdir -p $(LOGS)
	NETLIST=$(SYNTH_NETLIST) $(call LAYOUT,floorplan) || { grep -h "^floorplan:" $(LOGS)/floorplan.log; exit 1; }
	@grep -h "^floorplan:" $(LOGS)/floorplan.log

$(SCAN): $(SUMS)/scan.sum $(FLOORPLAN)
	$(call LAYOUT,scan_insert)
	@grep -h "^scan:" $(LOGS)/scan_insert.log

$(PORTS): $(SUMS)/ports.sum $(SCAN)
	$(call LAYOUT,ports) || { grep -h "^ports:\|Error" $(LOGS)/ports.log; exit 1; }
	@grep -h "^ports:" $(LOGS)/ports.log

$(GLOBAL_PLACE): $(SUMS)/global_place.sum $(PORTS)
	$(call LAYOUT,global_place)

$(STITCH): $(SUMS)/stitch.sum $(GLOBAL_PLACE)
	$(call LAYOUT,scan_stitch)
	@grep -h "^scan:" $(LOGS)/scan_stitch.log

$(PLACE): $(SUMS)/place.sum $(STITCH)
	$(call LAYOUT,detail_place)

$(PLACE_CHECKED): $(SUMS)/place_report.sum $(PLACE)
	@mkdir -p $(REPORTS)
	rm -f $@
	$(call LAYOUT,place_report) || { grep -h "^check failed" $(LOGS)/place_report.log; exit 1; }
	@grep -h "^cells \|WNS\|overflow" $(LOGS)/place_report.log
	touch $@

# Clock tree to final database, each stage saving its database and DEF
$(CLOCK_TREE): $(SUMS)/clock_tree.sum $(PLACE_CHECKED)
	$(call LAYOUT,clock_tree)
	@grep -h "^tree_repaired\|^clock tree:" $(LOGS)/clock_tree.log

$(GLOBAL_ROUTE): $(SUMS)/global_route.sum $(CLOCK_TREE)
	$(call LAYOUT,global_route) || { grep -h "^global route:" $(LOGS)/global_route.log; exit 1; }
	@grep -h "^global_route_repaired\|^global route:" $(LOGS)/global_route.log

# The routed layout comes from the base layout and the change of its netlist (LAYOUT_CHANGE=1), in
# three laypnr sessions, or from global routing. The change takes laypnr's own update_layout
# (netlist_change.tcl, here).
CHANGE_HOOK := tools/netlist_change.tcl
ifeq ($(LAYOUT_CHANGE),1)
$(DETAIL_ROUTE): $(SUMS)/change.sum $(SYNTH_NETLIST) | $(BASE_LAYOUTS)/built
	@mkdir -p $(LOGS)
	@for step in chains target layout; do \
	    CHANGE_STEP=$$step CHANGE_HOOK=$(CHANGE_HOOK) BASE_ODB=$(CHANGE_BASE) NETLIST=$(SYNTH_NETLIST) \
	        laypnr -threads $(THREADS) -no_splash -exit -log $(LOGS)/change_$$step.log flow/netlist_change.tcl > /dev/null \
	        || { grep -h "^change:\|Error\|ERROR" $(LOGS)/change_$$step.log; exit 1; }; \
	done
	@grep -h "^change:\|^detail_route\|ECO-00" $(LOGS)/change_*.log
else
$(DETAIL_ROUTE): $(SUMS)/detail_route.sum $(GLOBAL_ROUTE)
	$(call LAYOUT,detail_route)
	@grep -h "^detail route:\|^detail_route" $(LOGS)/detail_route.log
endif

$(ECO): $(SUMS)/eco.sum $(DETAIL_ROUTE)
	$(call LAYOUT,eco)
	@grep -h "^eco:" $(LOGS)/eco.log

$(FILL): $(SUMS)/fill.sum $(ECO)
	$(call LAYOUT,fill) || { grep -h "^fill:" $(LOGS)/fill.log; exit 1; }
	@grep -h "^fill:" $(LOGS)/fill.log

$(FINAL): $(SUMS)/final.sum $(FILL)
	@mkdir -p $(FINAL_DIR)
	$(call LAYOUT,final)
	@cat $(REPORTS)/final.txt

# Hand-off views, one laypnr session for each corner, then one for each sign-off mode and view
# kind: the constraints of each mode and speed grade at SS, and each mode's own model at SS, FF
# and TT, which only the hand-off check reads. The mode sessions read the parasitics of the view sessions.
HANDOFF_SETTINGS := tools/handoff_views.tcl
HANDOFF = CORNER=$(1) VIEW_SETTINGS=$(HANDOFF_SETTINGS) \
    laypnr -threads $(THREADS) -no_splash -exit -log $(LOGS)/handoff_$(2).log flow/handoff.tcl > /dev/null
HANDOFF_MODE = SIGNOFF_MODE=$(1) MODE_VIEW=$(2) $(call HANDOFF,$(3),$(1)_$(2)_$(3))
HANDOFF_GRADE = DESIGN_DESCRIPTION=$(2) SPEED_GRADE=$(3) SIGNOFF_MODE=$(1) MODE_VIEW=constraints \
    $(call HANDOFF,slow,$(1)_constraints_$(3))

$(HANDOFF_VIEWS): $(SUMS)/handoff.sum $(FINAL)
	rm -rf $(HANDOFF_DIR)
	$(call HANDOFF,slow,SS)
	$(call HANDOFF,fast,FF)
	$(call HANDOFF,typical,TT)
	$(call HANDOFF_GRADE,func,design.json,1000mhz)
	$(call HANDOFF_GRADE,shift,design.json,1000mhz)
	$(call HANDOFF_GRADE,func,design_1200mhz.json,1200mhz)
	$(call HANDOFF_GRADE,shift,design_1200mhz.json,1200mhz)
	$(call HANDOFF_MODE,func,model,slow)
	$(call HANDOFF_MODE,func,model,fast)
	$(call HANDOFF_MODE,func,model,typical)
	$(call HANDOFF_MODE,shift,model,slow)
	$(call HANDOFF_MODE,shift,model,fast)
	$(call HANDOFF_MODE,shift,model,typical)
	@grep -h "^handoff:\|WARNING" $(LOGS)/handoff_SS.log $(LOGS)/handoff_FF.log $(LOGS)/handoff_TT.log
	@grep -h "^handoff:" $(LOGS)/handoff_*_*.log
	touch $@

# Hold endpoints before repair, hold cells at each stage by kind, and the clock arrival of each
# clock gate's leaves, for the run records. A layout made by the netlist change has the placement,
# tree and global routes of its base layout, whose tree of stages the first steps read.
HOLD_CLASSES = STAGE=$(1) laypnr -threads $(THREADS) -no_splash -exit -log $(LOGS)/$(2).log scripts/hold_classes.tcl > /dev/null
HOLD_BEFORE_DIR := $(if $(filter 1,$(LAYOUT_CHANGE)),$(BASE_LAYOUTS)/src/$(FLOW_DIR),$(FLOW_DIR))
.PHONY: hold-report
hold-report: $(FINAL)
	FLOW_DIR=$(HOLD_BEFORE_DIR) $(call HOLD_CLASSES,tree,hold_tree)
	grep -h "^class\|^branches\|^hold endpoints" $(LOGS)/hold_tree.log > $(REPORTS)/hold_classes.txt
	$(call HOLD_CLASSES,routed,hold_routed)
	grep -h "^class\|^branches\|^hold endpoints" $(LOGS)/hold_routed.log >> $(REPORTS)/hold_classes.txt
	$(call HOLD_CLASSES,branches,hold_branches)
	grep -h "^branches\|^gate\|^capture\|^port hold" $(LOGS)/hold_branches.log > $(REPORTS)/clock_branches.txt
	grep -h "^branches\|^capture\|^port hold" $(LOGS)/hold_branches.log >> $(REPORTS)/hold_classes.txt
	for stage in 6_clock_tree 7_global_route 9_eco final/mds; do \
	    case $$stage in 6_*|7_*) directory=$(HOLD_BEFORE_DIR);; *) directory=$(FLOW_DIR);; esac; \
	    FLOW_DIR=$$directory DATABASE=$$stage $(call HOLD_CLASSES,cells,hold_cells) && \
	    grep -h "^hold cells" $(LOGS)/hold_cells.log | sed "s|^|$$stage: |" >> $(REPORTS)/hold_classes.txt || exit 1; done
	cat $(REPORTS)/hold_classes.txt

# Workload power of the tree, global route and final stages, estimated from the ports' activity
POWER_STAGES := 6_clock_tree 7_global_route final/mds
.PHONY: power-estimate
power-estimate: $(FINAL) $(POWER_VCD)
	for stage in $(POWER_STAGES); do \
	    DATABASE=$$stage POWER_VCD=$(POWER_VCD) REPORT=$(REPORTS)/power_$$(basename $$stage).txt \
	        laypnr -threads $(THREADS) -no_splash -exit -log $(LOGS)/power_$$(basename $$stage).log \
	        tools/power_estimate.tcl > /dev/null || { tail -3 $(LOGS)/power_$$(basename $$stage).log; exit 1; }; \
	    cat $(REPORTS)/power_$$(basename $$stage).txt; done

# Hold at FF of the final layout as the flow reads it, against a sign-off run on that layout
# (SIGNOFF_DIR), in both sign-off modes
SIGNOFF_DIR ?= build/signoff/mds_1200mhz
.PHONY: hold-correlation
hold-correlation: $(FINAL)
	for mode in func shift; do \
	    SIGNOFF_MODE=$$mode SIGNOFF_DIR=$(SIGNOFF_DIR) REPORT=$(REPORTS)/hold_correlation_$$mode.txt \
	        laypnr -threads $(THREADS) -no_splash -exit -log $(LOGS)/hold_correlation_$$mode.log \
	        scripts/hold_correlation.tcl > /dev/null || exit 1; \
	    cat $(REPORTS)/hold_correlation_$$mode.txt; done

# Setup slack of the threshold's paths into the readout at each bin, on the final layout
.PHONY: threshold-slack
threshold-slack: $(FINAL)
	@mkdir -p $(REPORTS) $(LOGS)
	for description in $(BIN_DESCRIPTIONS); do \
	    LAYOUT=$(FINAL_DIR) DESIGN_DESCRIPTION=$$description REPORT=$(REPORTS)/threshold_$${description%.json}.txt \
	        laypnr -threads $(THREADS) -no_splash -exit -log $(LOGS)/threshold_$${description%.json}.log \
	        scripts/threshold_slack.tcl > /dev/null || exit 1; \
	    head -4 $(REPORTS)/threshold_$${description%.json}.txt; done

# Equivalence of the placed netlist with the RTL, in functional mode
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder behind build/, with its inputs one level below.
EQUIVALENCE_DIR := $(FLOW_DIR)/equivalence
EQUIVALENCE_TARGET := eqcheck
comma := ,
space := $(subst ,, )
SLOW_LIBS = $(shell echo 'source flow/settings.tcl; puts [concat $$slow_libs $$macro_lib]' | LEVEL=$(LEVEL) tclsh)


# The job: reference from the RTL (first argument), the layout's netlist from a database
# (second), in a folder (third), with the hints of the synthesis stages (fourth), logs in the
# fifth, and a command that edits the hints (sixth, optional).
define EQUIVALENCE_RUN
	rm -rf $(3)
	mkdir -p $(3)/reference $(5)
	gatesyn ref --top mds $(addprefix --lib ,$(SLOW_LIBS)) -G DISTANCE_UNITS=$(DISTANCE_UNITS) \
	    --remove-port scan_out --findings $(3)/reference/findings.txt \
	    -o $(3)/reference/mds.v $(1) > $(5)/reference.log 2>&1
	DATABASE=$(2) EQUIVALENCE_NETLIST=$(3)/netlist/mds.v laypnr -threads $(THREADS) \
	    -no_splash -exit -log $(5)/functional_netlist.log flow/functional_netlist.tcl > /dev/null
	cp -r $(4) $(3)/stages
	$(6)
	{ echo "input_paths:"; \
	  echo "  - ['reference/mds.v', 'reference/mds.v.boxes']"; \
	  echo "  - ['netlist/mds.v', 'reference/mds.v.boxes']"; \
	  echo "verilog_design1_top: 'mds'"; \
	  echo "verilog_design2_top: 'mds'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, hclk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	} > $(3)/job.yaml
	log=$$(realpath $(5))/eqcheck.log; cd $$(realpath $(3)) && eqcheck --config job.yaml > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }
	tail -3 $(5)/eqcheck.log
endef

.PHONY: eqcheck
eqcheck: $(EQUIVALENCE_DIR)/passed
$(EQUIVALENCE_DIR)/passed: $(SUMS)/equivalence.sum $(PLACE_CHECKED) $(SYNTH_NETLIST)
	$(call EQUIVALENCE_RUN,$(RTL),$(FLOW_DIR)/5_place.odb,$(EQUIVALENCE_DIR),$(FLOW_DIR)/synth/stages,$(LOGS))
	touch $@

