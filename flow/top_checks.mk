# Own checks of the assembled block, on the sign-off runs of both levels and the routed databases
# make top-checks runs them all; each also runs alone, and top-checks-bad shows each failing.

TOP_SIGNOFF ?= build/signoff/creamery_fra
PORT_SIGNOFF ?= build/signoff/fra_port
TOP_CHECKS ?= build/top/checks
TOP_FINAL_ODB ?= $(FLOW_WORK)/results/ihp-sg13g2/creamery_fra/$(TOP_FINAL_VARIANT)/6_final.odb
PORT_FINAL_ODB ?= $(FLOW_WORK)/results/ihp-sg13g2/fra_port/$(PORT_FINAL_VARIANT)/6_final.odb

.PHONY: top-checks flat-timing sram-slack partition-utilization partition-channels top-outline \
        levels-ir-drop budget-check budget-compare top-checks-bad view-margins view-compare

top-checks: flat-timing sram-slack budget-check partition-utilization partition-channels top-outline levels-ir-drop

# Flat timing across both levels
# One sta session a mode and corner, on the netlists and parasitics that sign-off wrote for each
# level, each partition's parasitics read on its own instance.
FLAT_MODES = func mbist shift
FLAT_CORNERS = slow_1p08V_125C fast_1p32V_m40C
FLAT_OUTPUT ?= $(TOP_CHECKS)/flat
FLAT_INPUTS = FLAT_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v FLAT_PORT_NETLIST=$(PORT_SIGNOFF)/layout/final.v \
              FLAT_TOP_PARASITICS=$(TOP_SIGNOFF)/parasitics FLAT_PORT_PARASITICS=$(PORT_SIGNOFF)/parasitics \
              FLAT_CELL_LIBRARIES=$(FLAT_CELL_LIBRARIES)
FLAT_CELL_LIBRARIES ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
FLAT_SUMMARIES = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_OUTPUT)/$(mode).$(corner).summary))

# Each summary is made again on every call, since its inputs are the latest sign-off runs.
$(FLAT_OUTPUT)/%.summary: FORCE
	mkdir -p $(FLAT_OUTPUT)
	rm -f $@
	$(FLAT_INPUTS) FLAT_OUTPUT=$(FLAT_OUTPUT) FLAT_MODE=$(word 1,$(subst ., ,$*)) \
	  FLAT_CORNER=$(word 2,$(subst ., ,$*)) sta -no_init -exit scripts/top_flat_timing.tcl \
	  >$(FLAT_OUTPUT)/$*.log 2>&1 || { tail -5 $(FLAT_OUTPUT)/$*.log; exit 1; }

FORCE:

flat-timing: $(FLAT_SUMMARIES)
	tclsh scripts/top_flat_slack.tcl 0 setup,hold $(FLAT_SUMMARIES)

# Margin missing from the check arcs of the partition views
# One sta session a mode and corner on the partition's sign-off netlist and parasitics, with the
# partition's derates and without them.
MARGIN_MODES = func mbist shift
MARGIN_CORNERS = $(FLAT_CORNERS)
MARGIN_OUTPUT ?= $(TOP_CHECKS)/view_margins
MARGIN_INPUTS = MARGIN_NETLIST=$(PORT_SIGNOFF)/layout/final.v MARGIN_PARASITICS=$(PORT_SIGNOFF)/parasitics \
                MARGIN_CELL_LIBRARIES=$(FLAT_CELL_LIBRARIES)
MARGIN_FILES = $(foreach mode,$(MARGIN_MODES),$(foreach corner,$(MARGIN_CORNERS),$(MARGIN_OUTPUT)/$(mode).$(corner).margins))

$(MARGIN_OUTPUT)/%.margins: FORCE
	mkdir -p $(MARGIN_OUTPUT)
	rm -f $@ $(MARGIN_OUTPUT)/view_margins.txt
	$(MARGIN_INPUTS) MARGIN_STEP=measure MARGIN_OUTPUT=$(MARGIN_OUTPUT) MARGIN_MODE=$(word 1,$(subst ., ,$*)) \
	  MARGIN_CORNER=$(word 2,$(subst ., ,$*)) sta -no_init -exit scripts/view_margins.tcl \
	  >$(MARGIN_OUTPUT)/$*.log 2>&1 || { tail -5 $(MARGIN_OUTPUT)/$*.log; exit 1; }
	test -f $@

view-margins: $(MARGIN_FILES)
	MARGIN_STEP=table MARGIN_OUTPUT=$(MARGIN_OUTPUT) tclsh scripts/view_margins.tcl $(MARGIN_FILES)

# The top on the partition views against flat timing, path by path
# COMPARE_VIEWS names the folder of the views that the top's sign-off read. Each mode and corner
# takes two sta sessions, the views first, since the flat session times the paths that it found.
COMPARE_MODES = func shift
COMPARE_CORNERS = $(FLAT_CORNERS)
COMPARE_VIEWS ?= $(FLOW_WORK)/results/ihp-sg13g2/fra_port/$(PORT_FINAL_VARIANT)
COMPARE_OUTPUT ?= $(TOP_CHECKS)/view_compare
COMPARE_INPUTS = COMPARE_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v COMPARE_TOP_PARASITICS=$(TOP_SIGNOFF)/parasitics \
                 COMPARE_PORT_NETLIST=$(PORT_SIGNOFF)/layout/final.v COMPARE_PORT_PARASITICS=$(PORT_SIGNOFF)/parasitics \
                 COMPARE_VIEWS=$(COMPARE_VIEWS) COMPARE_CELL_LIBRARIES=$(FLAT_CELL_LIBRARIES) COMPARE_OUTPUT=$(COMPARE_OUTPUT)
COMPARE_FILES = $(foreach mode,$(COMPARE_MODES),$(foreach corner,$(COMPARE_CORNERS),$(COMPARE_OUTPUT)/$(mode).$(corner).flat))

$(COMPARE_OUTPUT)/%.flat: FORCE
	mkdir -p $(COMPARE_OUTPUT)
	rm -f $@ $(COMPARE_OUTPUT)/$*.views $(COMPARE_OUTPUT)/view_compare.txt
	for step in views flat; do \
	  $(COMPARE_INPUTS) COMPARE_STEP=$$step COMPARE_MODE=$(word 1,$(subst ., ,$*)) COMPARE_CORNER=$(word 2,$(subst ., ,$*)) \
	    sta -no_init -exit scripts/view_compare.tcl >$(COMPARE_OUTPUT)/$*.$$step.log 2>&1 \
	    || { tail -5 $(COMPARE_OUTPUT)/$*.$$step.log; exit 1; }; \
	done
	test -f $@

view-compare: $(COMPARE_FILES)
	COMPARE_STEP=table COMPARE_OUTPUT=$(COMPARE_OUTPUT) COMPARE_MARGINS=$(MARGIN_OUTPUT)/view_margins.txt \
	  tclsh scripts/view_compare.tcl $(COMPARE_FILES)

# Functional SRAM paths, from the flat timing in func mode
SRAM_SUMMARIES ?= $(filter $(FLAT_OUTPUT)/func.%,$(FLAT_SUMMARIES))

sram-slack: $(SRAM_SUMMARIES)
	tclsh scripts/top_flat_slack.tcl 0.365 sram_setup $^

# Top's side of the partition ports against the partition's budgets, from the flat sessions
BUDGET_FILE ?= sdc/fra_port/budgets.sdc

budget-check: $(FLAT_SUMMARIES)
	$(MAKE) --no-print-directory budget-compare

budget-compare:
	tclsh scripts/budget_check.tcl $(BUDGET_FILE) $(FLAT_SUMMARIES:.summary=.budgets)

# Floorplan targets on the routed databases
TARGET = openroad -exit -no_init -threads 4 scripts/top_targets.tcl

partition-utilization:
	TARGET=utilization TARGET_ODB=$(PORT_FINAL_ODB) $(TARGET)

partition-channels:
	TARGET=channels TARGET_ODB=$(TOP_FINAL_ODB) $(TARGET)

top-outline:
	TARGET=outline TARGET_ODB=$(TOP_FINAL_ODB) $(TARGET)

# Static IR drop of both levels together
levels-ir-drop:
	$(PYTHON) scripts/top_ir_drop.py $(PORT_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json

# Figures of the integration notes, from one build after make signoff
# FIGURES_BUILD names the build folder, and FIGURES_OUTPUT/figures.txt gets the figures. A part
# that fails leaves no figures.txt behind.
FIGURES_BUILD ?= build
FIGURES_OUTPUT ?= $(TOP_CHECKS)/figures
FIGURES_THREADS ?= 1
FIGURES_TOP_SIGNOFF = $(FIGURES_BUILD)/signoff/creamery_fra
FIGURES_PORT_SIGNOFF = $(FIGURES_BUILD)/signoff/fra_port
FIGURES_INPUTS = FIGURES_TOP_ODB=$(FIGURES_BUILD)/flow/results/ihp-sg13g2/creamery_fra/$(TOP_FINAL_VARIANT)/6_final.odb \
                 FIGURES_TOP_SIGNOFF=$(FIGURES_TOP_SIGNOFF) FIGURES_PORT_SIGNOFF=$(FIGURES_PORT_SIGNOFF) \
                 FIGURES_FLAT=$(FIGURES_BUILD)/top/checks/flat FIGURES_TESTS=$(FIGURES_BUILD)/testscripts \
                 FLAT_TOP_NETLIST=$(FIGURES_TOP_SIGNOFF)/layout/final.v FLAT_PORT_NETLIST=$(FIGURES_PORT_SIGNOFF)/layout/final.v \
                 FLAT_TOP_PARASITICS=$(FIGURES_TOP_SIGNOFF)/parasitics FLAT_PORT_PARASITICS=$(FIGURES_PORT_SIGNOFF)/parasitics \
                 FLAT_CELL_LIBRARIES=$(FLAT_CELL_LIBRARIES)
FIGURES_CLOCKS = $(foreach mode,func shift,$(foreach corner,$(FLAT_CORNERS),$(FIGURES_OUTPUT)/clocks.$(mode).$(corner).txt))
FIGURES_PARTS = $(FIGURES_OUTPUT)/layout.txt $(FIGURES_CLOCKS) $(FIGURES_OUTPUT)/reports.txt
FIGURES_RUN = $(FIGURES_INPUTS) FIGURES_FILE=$@.part $(1) >$(basename $@).log 2>&1 \
              || { tail -5 $(basename $@).log; rm -f $@.part; exit 1; }; mv $@.part $@

.PHONY: integration-figures

$(FIGURES_OUTPUT)/layout.txt: FORCE
	mkdir -p $(FIGURES_OUTPUT)
	rm -f $@ $(FIGURES_OUTPUT)/figures.txt
	$(call FIGURES_RUN,FIGURES_STEP=layout openroad -exit -no_init -threads $(FIGURES_THREADS) scripts/integration_figures.tcl)

$(FIGURES_OUTPUT)/clocks.%.txt: FORCE
	mkdir -p $(FIGURES_OUTPUT)
	rm -f $@ $(FIGURES_OUTPUT)/figures.txt
	$(call FIGURES_RUN,FIGURES_STEP=clocks FIGURES_MODE=$(word 1,$(subst ., ,$*)) FIGURES_CORNER=$(word 2,$(subst ., ,$*)) \
	  sta -no_init -exit scripts/integration_figures.tcl)

$(FIGURES_OUTPUT)/reports.txt: FORCE
	mkdir -p $(FIGURES_OUTPUT)
	rm -f $@ $(FIGURES_OUTPUT)/figures.txt
	$(call FIGURES_RUN,FIGURES_STEP=reports tclsh scripts/integration_figures.tcl)

integration-figures: $(FIGURES_PARTS)
	cat $^ >$(FIGURES_OUTPUT)/figures.txt
	cat $(FIGURES_OUTPUT)/figures.txt

# Each check on a bad input, where it must fail
TOP_BAD = $(TOP_CHECKS)/bad
EXPECT_FAIL = if $(MAKE) --no-print-directory $(1) >$(TOP_BAD)/$(2).log 2>&1; then \
                echo "$(2): passed on a bad input"; exit 1; fi; grep -h -E 'FAIL|Error' $(TOP_BAD)/$(2).log | head -3

top-checks-bad:
	rm -rf $(TOP_BAD)
	mkdir -p $(TOP_BAD)/top/parasitics $(TOP_BAD)/top/layout
	cp $(TOP_SIGNOFF)/layout/final.v $(TOP_BAD)/top/layout/
	cp $(TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef $(TOP_BAD)/top/parasitics/
	sed -E 's/"ir_drop_pct": [0-9][0-9.eE+-]*/"ir_drop_pct": 2.9/' $(TOP_SIGNOFF)/report.json >$(TOP_BAD)/top/report.json
	@echo "flat timing without the top's slow parasitics"
	@$(call EXPECT_FAIL,flat-timing TOP_SIGNOFF=$(TOP_BAD)/top FLAT_OUTPUT=$(TOP_BAD)/flat,flat_timing)
	@echo "SRAM slack with the slow corner's SRAM path at 0.300 ns"
	sed 's/sram_setup .*/sram_setup 0.300/' $(FLAT_OUTPUT)/func.slow_1p08V_125C.summary >$(TOP_BAD)/func.slow_1p08V_125C.summary
	@$(call EXPECT_FAIL,sram-slack SRAM_SUMMARIES=$(TOP_BAD)/func.slow_1p08V_125C.summary,sram_slack)
	@echo "budgets with the request outputs narrowed to 4.0 ns"
	sed -E 's/request_out +\{[^}]*\}/request_out {0.0 4.0}/' $(BUDGET_FILE) >$(TOP_BAD)/budgets.sdc
	@$(call EXPECT_FAIL,budget-compare BUDGET_FILE=$(TOP_BAD)/budgets.sdc,budgets)
	@echo "utilization of the top, which is not 56%"
	@$(call EXPECT_FAIL,partition-utilization PORT_FINAL_ODB=$(TOP_FINAL_ODB),utilization)
	@echo "channels of the partition, which has no partitions"
	@$(call EXPECT_FAIL,partition-channels TOP_FINAL_ODB=$(PORT_FINAL_ODB),channels)
	@echo "outline of the partition, which is not 2:1"
	@$(call EXPECT_FAIL,top-outline TOP_FINAL_ODB=$(PORT_FINAL_ODB),outline)
	@echo "IR drop with the top at 2.9%"
	@$(call EXPECT_FAIL,levels-ir-drop TOP_SIGNOFF=$(TOP_BAD)/top,ir_drop)
	@echo "view margins without the partition's fast parasitics"
	mkdir -p $(TOP_BAD)/port/parasitics $(TOP_BAD)/port/layout
	cp $(PORT_SIGNOFF)/layout/final.v $(TOP_BAD)/port/layout/
	cp $(PORT_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(TOP_BAD)/port/parasitics/
	@$(call EXPECT_FAIL,view-margins PORT_SIGNOFF=$(TOP_BAD)/port MARGIN_OUTPUT=$(TOP_BAD)/view_margins,view_margins)
	@echo "view comparison without the partition's slow view"
	mkdir -p $(TOP_BAD)/views
	cp $(COMPARE_VIEWS)/fra_port_fast.lib $(TOP_BAD)/views/
	@$(call EXPECT_FAIL,view-compare COMPARE_VIEWS=$(TOP_BAD)/views COMPARE_OUTPUT=$(TOP_BAD)/view_compare,view_compare)
	@echo "top-checks-bad: every check failed on its bad input"

# Layout pictures of both levels for the documents
.PHONY: top-picture port-picture
top-picture: $(FLOW_WORK)/results/ihp-sg13g2/creamery_fra/$(TOP_FINAL_VARIANT)/6_final.gds
	klayout -zz -r scripts/top_picture.py -rd gds=$< -rd png=doc/images/creamery_fra.png \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

port-picture: $(FLOW_WORK)/results/ihp-sg13g2/fra_port/$(PORT_FINAL_VARIANT)/6_final.gds
	klayout -zz -r scripts/top_picture.py -rd gds=$< -rd png=doc/images/fra_port.png \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd size=420x690
