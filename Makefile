# Creamery-FRA build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

export TMPDIR ?= /tmp

KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(addprefix $(KIT_VERILOG)/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v)

RTL := rtl/fra_secded_pkg.sv $(filter-out rtl/fra_secded_pkg.sv, $(sort $(wildcard rtl/*.sv)))

.PHONY: all lint generated bench ci signoff handoff docs

all: lint

# generated sources
generated:
	mkdir -p build
	$(PYTHON) scripts/gen_secded.py build/generated_secded_pkg.sv build/generated_secded_matrix.rst
	diff -u rtl/fra_secded_pkg.sv build/generated_secded_pkg.sv
	diff -u doc/secded_matrix.rst build/generated_secded_matrix.rst

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SPECIFYIGN -Wno-UNUSEDSIGNAL -Wno-TIMESCALEMOD \
	  -DFUNCTIONAL --top-module creamery_fra scripts/kit_models.vlt $(RTL) $(CELL_MODELS) $(SRAM_MODELS)

bench:
	$(SIGNOFF) run signoff/creamery_fra.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench

include flow/flow.mk
include tests/tests.mk
include model/model.mk

# documents build without warnings
docs:
	mkdir -p build/docs
	for page in doc/plan.rst doc/interface.rst doc/integration.rst doc/design_review.rst doc/test.rst doc/model_checking.rst; do \
	  $(PYTHON) -m docutils --halt=warning $$page build/docs/$$(basename $$page .rst).html || exit 1; \
	done

# Continuous integration: sources, bench and the partition's placement
CI_OUT := build/ci
PORT_PLACED_GP := build/flow/results/ihp-sg13g2/fra_port/base/3_3_place_gp.odb
TOP_SYNTH := build/flow/results/ihp-sg13g2/creamery_fra/base/1_2_yosys.v

ci: generated lint docs
	$(MAKE) sram-faults sram-faults-bad port-equiv port-equiv-bad buffer-replacement buffer-replacement-bad extra-runs \
	  TEST_WORK=$(CI_OUT)/tests
	$(SIGNOFF) run signoff/creamery_fra.toml --only lock,design,bench,coverage,mutants -j $(JOBS) --out $(CI_OUT)/creamery_fra_bench
	$(SIGNOFF) run signoff/fra_port.toml --only lock,design,bench -j $(JOBS) --out $(CI_OUT)/fra_port_bench
	$(MAKE) flow-ci
	$(SIGNOFF) run signoff/fra_port.toml --early $(PORT_PLACED_GP) -j $(JOBS) --out $(CI_OUT)/fra_port_early
	$(MAKE) top-synth PORT_ABSTRACT_SOURCE=3_3_place_gp
	$(SIGNOFF) run signoff/creamery_fra.toml --early $(TOP_SYNTH) -j $(JOBS) --out $(CI_OUT)/creamery_fra_early

# Hand-off views of both levels, collected from the final databases
HANDOFF := build/handoff
PORT_FINAL := build/flow/results/ihp-sg13g2/fra_port/eco3
TOP_FINAL := build/flow/results/ihp-sg13g2/creamery_fra/eco3

# Each ECO round of the partition reads sign-off's extraction of the database it starts from:
# rebuffer chains and clock buffers over the fanout limit on the routed variant base into eco1,
# later clocks for input-path registers, setup and hold on that final tree into eco2, then the
# hold cells that drive SRAM inputs moved to them, the same setup steps for what is left and
# antennas into eco3, whose views the top reads. Up to run
# 38 setup and hold came first and the fanout round then moved the tree under them. Antenna repair
# in the hold round's session stopped detailed routing on congested guides (DRT-0352, run 39), so
# it follows in the next round, where few nets change. The top then gets three rounds against its
# own extraction (flow/flow.mk).
EXTRACT = $(SIGNOFF) run signoff/fra_port.toml --only parasitics -j $(JOBS)

# Setup is repaired with a little margin, since rerouting the resized cells' nets costs some.
# Buffers behind single-load buffers and later clocks for input-path registers are taken on
# paths within PORT_ECO_SKEW_MARGIN of failing (flow/scripts/eco.tcl), in the last round too. At
# 0.05 ns there, the AHB inputs into the line buffers' state closed at +0.002 ns in the trial on
# run 43's base, and flat timing, which adds the top's input buffer (0.13 ns), missed by 0.01 ns.
# At 0.08 ns the round took one more leaf of three registers and those paths stayed at +0.001 ns;
# flat timing was closed at the top instead (the feeds repair).
PORT_ECO_SETUP_MARGIN ?= 0.05
PORT_ECO_SKEW_MARGIN ?= 0.08

# Partition: finished base, then the three ECO rounds and the views for the top.
port-handoff:
	$(MAKE) port-finish
	$(EXTRACT) -D variant=base --out build/signoff/fra_port_base
	$(MAKE) port-eco FLOW_VARIANT=base ECO_VARIANT=eco1 ECO_REPAIRS="unchain fanout" \
	  ECO_PARASITICS=build/signoff/fra_port_base/parasitics
	$(EXTRACT) -D variant=eco1 --out build/signoff/fra_port_eco1
	$(MAKE) port-eco FLOW_VARIANT=eco1 ECO_VARIANT=eco2 ECO_REPAIRS="debuffer skew setup hold" \
	  ECO_PARASITICS=build/signoff/fra_port_eco1/parasitics ECO_SETUP_MARGIN=$(PORT_ECO_SETUP_MARGIN) \
	  ECO_SKEW_MARGIN=$(PORT_ECO_SKEW_MARGIN)
	$(EXTRACT) -D variant=eco2 --out build/signoff/fra_port_eco2
	$(MAKE) port-eco FLOW_VARIANT=eco2 ECO_VARIANT=eco3 ECO_REPAIRS="holdmove skew setup antennas" \
	  ECO_PARASITICS=build/signoff/fra_port_eco2/parasitics ECO_SETUP_MARGIN=$(PORT_ECO_SETUP_MARGIN) \
	  ECO_SKEW_MARGIN=$(PORT_ECO_SKEW_MARGIN)
	$(MAKE) port-abstract FLOW_VARIANT=eco3

# Top on the partition's views (port-handoff writes them): finished base, then three ECO rounds.
# In run 39 setup was repaired in the first round alone and to no margin: sizing reached 0.02 ns
# there, rerouting the resized cells' nets gave -0.13 ns, and no later round repaired it. Each
# round now repairs setup with TOP_ECO_SETUP_MARGIN before hold.
TOP_ECO_SETUP_MARGIN ?= 0.10

top-handoff:
	$(MAKE) top-finish
	$(SIGNOFF) run signoff/creamery_fra.toml --only parasitics -j $(JOBS) -D variant=base \
	  --out build/signoff/creamery_fra_base
	$(MAKE) top-eco FLOW_VARIANT=base ECO_VARIANT=eco ECO_REPAIRS="antennagates clockwire scanclock feeds sigfanout hold setup antennas" \
	  ECO_PARASITICS=build/signoff/creamery_fra_base/parasitics ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN)
	$(SIGNOFF) run signoff/creamery_fra.toml --only parasitics -j $(JOBS) -D variant=eco \
	  --out build/signoff/creamery_fra_eco
	$(MAKE) top-eco FLOW_VARIANT=eco ECO_VARIANT=eco2 ECO_REPAIRS="antennagates portskew sigfanout setup hold holdpins" \
	  ECO_PARASITICS=build/signoff/creamery_fra_eco/parasitics ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN)
	$(SIGNOFF) run signoff/creamery_fra.toml --only parasitics -j $(JOBS) -D variant=eco2 \
	  --out build/signoff/creamery_fra_eco2
	$(MAKE) top-eco FLOW_VARIANT=eco2 ECO_VARIANT=eco3 ECO_REPAIRS="antennagates portskew sigfanout setup hold holdpins" \
	  ECO_PARASITICS=build/signoff/creamery_fra_eco2/parasitics ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN)

handoff:
	$(MAKE) port-handoff
	$(MAKE) top-handoff
	$(MAKE) handoff-views

handoff-views:
	mkdir -p $(HANDOFF)/fra_port $(HANDOFF)/creamery_fra
	cp $(PORT_FINAL)/6_final.gds $(HANDOFF)/fra_port/fra_port.gds
	cp $(PORT_FINAL)/6_final.v $(HANDOFF)/fra_port/fra_port.v
	cp $(PORT_FINAL)/6_final.spef $(HANDOFF)/fra_port/fra_port.spef
	cp $(PORT_FINAL)/fra_port.lef $(PORT_FINAL)/fra_port_slow.lib $(PORT_FINAL)/fra_port_typ.lib \
	  $(PORT_FINAL)/fra_port_fast.lib $(HANDOFF)/fra_port/
	cp sdc/fra_port/*.sdc $(HANDOFF)/fra_port/
	cp $(TOP_FINAL)/6_final.gds $(HANDOFF)/creamery_fra/creamery_fra.gds
	cp $(TOP_FINAL)/6_final.v $(HANDOFF)/creamery_fra/creamery_fra.v
	cp $(TOP_FINAL)/6_final.spef $(HANDOFF)/creamery_fra/creamery_fra.spef
	$(MAKE) top-abstract FLOW_VARIANT=$(TOP_FINAL_VARIANT)
	cp $(TOP_FINAL)/creamery_fra.lef $(TOP_FINAL)/creamery_fra_slow.lib $(TOP_FINAL)/creamery_fra_typ.lib \
	  $(TOP_FINAL)/creamery_fra_fast.lib $(HANDOFF)/creamery_fra/
	cp sdc/creamery_fra/*.sdc $(HANDOFF)/creamery_fra/

# Every level from a clean checkout to GDS, then the sign-off command and the own checks. The
# partition's sign-off runs while the top is built, with PORT_SIGNOFF_JOBS cores. Each check runs
# even when one before it fails, and the target fails if any did. SIGNOFF_FLAGS=--record writes
# the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
PORT_SIGNOFF_JOBS ?= 6

.PHONY: port-handoff top-handoff handoff-views

signoff:
	$(MAKE) port-handoff
	mkdir -p build/signoff
	status=0; \
	$(SIGNOFF) run signoff/fra_port.toml -j $(PORT_SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/fra_port \
	  >build/signoff/fra_port.log 2>&1 & port_signoff=$$!; \
	$(MAKE) top-handoff || status=1; \
	$(MAKE) handoff-views || status=1; \
	wait $$port_signoff || status=1; \
	tail -n 45 build/signoff/fra_port.log; \
	$(SIGNOFF) run signoff/creamery_fra.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out build/signoff/creamery_fra || status=1; \
	for check in port-equiv sram-faults buffer-replacement extra-runs stream-line-rate stream-line-steps \
	  stream-line-pauses scan-shift xcheck mbist-netlist top-checks handoff-checks; do \
	  $(MAKE) -k $$check || status=1; \
	done; \
	exit $$status
