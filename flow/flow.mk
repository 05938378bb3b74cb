# Physical flow of both levels (OpenROAD-flow-scripts), included by the top Makefile
# Every stage keeps its database under build/flow, so a target reruns only what is missing. A
# single step reruns with its do- target, for example make port-do-3_3_place_gp.

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_CORES ?= 8
FLOW_VARIANT ?= base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(FLOW_CORES) FLOW_VARIANT=$(FLOW_VARIANT)
PORT_ORFS = $(ORFS) DESIGN_CONFIG=flow/fra_port/config.mk
TOP_ORFS = $(ORFS) DESIGN_CONFIG=flow/creamery_fra/config.mk

PORT_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/fra_port/$(FLOW_VARIANT)
TOP_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/creamery_fra/$(FLOW_VARIANT)

FLOW_STAGES = synth floorplan place cts route finish

.PHONY: $(addprefix port-,$(FLOW_STAGES)) $(addprefix top-,$(FLOW_STAGES)) port-abstract port-eco top-eco \
        top-abstract check-floorplan flow-ci

# Partition stages
$(addprefix port-,$(FLOW_STAGES)): port-%:
	$(PORT_ORFS) $*

port-do-%:
	$(PORT_ORFS) do-$*

$(PORT_RESULTS)/%.odb:
	$(PORT_ORFS) $@

# Partition abstract for the top
# Each corner's Liberty is written in a session of its own: with several corners loaded, the fast
# view takes the slow clock-to-output and hides hold misses at the top. The views come from the
# routed partition with its extracted parasitics. A model written before the clock tree counts the
# unbuffered clock net (2.2 ns) into every arc, so an earlier source is the partition after its
# tree (PORT_ABSTRACT_SOURCE=4_cts).
PORT_ABSTRACT_SOURCE ?= 6_final
PORT_ABSTRACT_CORNERS = slow typ fast

port-abstract: $(PORT_RESULTS)/$(PORT_ABSTRACT_SOURCE).odb
	for corner in $(PORT_ABSTRACT_CORNERS); do \
	  $(PORT_ORFS) run RUN_SCRIPT=flow/scripts/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_SOURCE=$(PORT_ABSTRACT_SOURCE) ABSTRACT_CORNER=$$corner CORNERS=$$corner || exit 1; \
	done

# ECO on the finished partition
# The partition is finished in three rounds of ECO: on the routed variant base, chains of rebuffer
# cells and clock buffers over the fanout limit into eco1, buffers behind single-load buffers
# taken out, later clocks for input-path registers, setup by sizing and hold into eco2, then the
# same setup steps and antennas into eco3, the variant that sign-off, the netlist checks and the
# top read (PORT_FINAL_VARIANT). make handoff runs the rounds in order.
PORT_FINAL_VARIANT ?= eco3

# The top is finished in three rounds on the routed variant base: long clock wires to registers,
# hold, setup by sizing and antennas after routing into eco, then hold with delay cells in front
# of the endpoints that hold repair leaves into eco2 and again into eco3.
TOP_FINAL_VARIANT ?= eco3

# The finished database of FLOW_VARIANT is copied into the variant ECO_VARIANT and repaired there
# against sign-off's extracted parasitics of it (flow/scripts/eco.tcl), which a sign-off run
# must have written to ECO_PARASITICS. The report and GDS steps then finish it. port-eco works on
# the partition and top-eco on the top.
ECO_VARIANT ?= eco
ECO_PARASITICS ?= build/signoff/fra_port/parasitics
ECO_REPAIRS ?= hold
ECO_SETUP_MARGIN ?= 0
ECO_SKEW_MARGIN ?= 0
ECO_PORT_SKEW ?= 0.42
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(FLOW_WORK) \
           NUM_CORES=$(FLOW_CORES) FLOW_VARIANT=$(ECO_VARIANT) DESIGN_CONFIG=flow/$(1)/config.mk \
           PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS))

define eco_round
	test -f $(ECO_PARASITICS)/slow_1p08V_125C.spef -a -f $(ECO_PARASITICS)/fast_1p32V_m40C.spef
	rm -rf $(FLOW_WORK)/results/ihp-sg13g2/$(1)/$(ECO_VARIANT) $(FLOW_WORK)/objects/ihp-sg13g2/$(1)/$(ECO_VARIANT)
	mkdir -p $(FLOW_WORK)/results/ihp-sg13g2/$(1)/$(ECO_VARIANT) $(FLOW_WORK)/objects/ihp-sg13g2/$(1)/$(ECO_VARIANT)
	cp -p $(FLOW_WORK)/results/ihp-sg13g2/$(1)/$(FLOW_VARIANT)/[1-6]_* \
	  $(FLOW_WORK)/results/ihp-sg13g2/$(1)/$(FLOW_VARIANT)/clock_period.txt \
	  $(FLOW_WORK)/results/ihp-sg13g2/$(1)/$(ECO_VARIANT)/
	cp -rp $(FLOW_WORK)/objects/ihp-sg13g2/$(1)/$(FLOW_VARIANT)/. $(FLOW_WORK)/objects/ihp-sg13g2/$(1)/$(ECO_VARIANT)/
	$(call ECO_ORFS,$(1)) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_PARASITICS=$(abspath $(ECO_PARASITICS)) ECO_REPAIRS="$(ECO_REPAIRS)" \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SKEW_MARGIN=$(ECO_SKEW_MARGIN) ECO_PORT_SKEW=$(ECO_PORT_SKEW)
	for step in do-6_report do-gds; do $(call ECO_ORFS,$(1)) $$step || exit 1; done
endef

port-eco: $(PORT_RESULTS)/6_final.odb
	$(call eco_round,fra_port)

# Top stages, on the partition's hand-off views
# The views are made by port-abstract and read where they stand, so a top stage never rewrites
# them. They come from the finished partition, PORT_FINAL_VARIANT; PARTITION_VIEWS points the top
# at another set, for example a copy kept while the partition is rebuilt.
PARTITION_VIEWS ?= $(FLOW_WORK)/results/ihp-sg13g2/fra_port/$(PORT_FINAL_VARIANT)
TOP_VIEWS = $(PARTITION_VIEWS)/fra_port.lef $(foreach corner,$(PORT_ABSTRACT_CORNERS),$(PARTITION_VIEWS)/fra_port_$(corner).lib)
TOP_ORFS += PARTITION_VIEWS=$(abspath $(PARTITION_VIEWS))

$(TOP_VIEWS):
	$(MAKE) --no-print-directory port-abstract FLOW_VARIANT=$(PORT_FINAL_VARIANT)

$(addprefix top-,$(FLOW_STAGES)): top-%: | $(TOP_VIEWS)
	$(TOP_ORFS) $*

top-do-%: | $(TOP_VIEWS)
	$(TOP_ORFS) do-$*

$(TOP_RESULTS)/%.odb: | $(TOP_VIEWS)
	$(TOP_ORFS) $@

top-eco: $(TOP_RESULTS)/6_final.odb | $(TOP_VIEWS)
	$(call eco_round,creamery_fra)

# Top abstract for the chip
# As for the partition, one corner's Liberty a session, from the final database with the flow's
# extraction. The timing model is written in functional mode, where the test pins are held.
TOP_ABSTRACT_SDC ?= sdc/creamery_fra/func.sdc

top-abstract: $(TOP_RESULTS)/6_final.odb | $(TOP_VIEWS)
	for corner in $(PORT_ABSTRACT_CORNERS); do \
	  $(TOP_ORFS) run RUN_SCRIPT=flow/scripts/top_abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ABSTRACT_CORNER=$$corner CORNERS=$$corner ABSTRACT_SDC=$(TOP_ABSTRACT_SDC) || exit 1; \
	done

include flow/top_checks.mk
include flow/view_checks.mk

# Floorplan and scan targets, on the placed database of each level
CHECK_STAGE ?= 3_place

check-floorplan:
	$(PORT_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(PORT_RESULTS)/$(CHECK_STAGE).odb CHECK_LEVEL=partition
	$(TOP_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(TOP_RESULTS)/$(CHECK_STAGE).odb CHECK_LEVEL=top

# CI: the partition through global placement, held to its constraints, macros, supplies and the
# floorplan and scan targets
flow-ci: $(PORT_RESULTS)/3_3_place_gp.odb
	$(PORT_ORFS) run RUN_SCRIPT=flow/scripts/check_placed.tcl RUN_LOG_NAME_STEM=check_placed \
	  CHECK_ODB=$(PORT_RESULTS)/3_3_place_gp.odb
	$(PORT_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_ODB=$(PORT_RESULTS)/3_3_place_gp.odb CHECK_LEVEL=partition
