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

.PHONY: all lint generated bench ci signoff

all: lint

# generated sources
generated:
	$(PYTHON) scripts/gen_secded.py build/generated_secded_pkg.sv build/generated_secded_matrix.rst
	diff -u rtl/fra_secded_pkg.sv build/generated_secded_pkg.sv
	diff -u doc/secded_matrix.rst build/generated_secded_matrix.rst

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-SPECIFYIGN -Wno-UNUSEDSIGNAL -Wno-TIMESCALEMOD \
	  -DFUNCTIONAL --top-module creamery_fra scripts/kit_models.vlt $(RTL) $(CELL_MODELS) $(SRAM_MODELS)

bench:
	$(SIGNOFF) run signoff/creamery_fra.toml --only lock,design,bench -j $(JOBS) --out build/signoff/bench
