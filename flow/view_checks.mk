# Read-back of the top's hand-off views, after make handoff-views

VIEW_FOLDER ?= $(HANDOFF)/creamery_fra
VIEW_CHECKS ?= build/top/views
VIEW_CORNERS ?= $(PORT_ABSTRACT_CORNERS)
VIEW_LEF ?= $(VIEW_FOLDER)/creamery_fra.lef
VIEW_PORTS = $(VIEW_CHECKS)/ports.txt
VIEW_PARTITION ?= $(HANDOFF)/fra_port
VIEW_RTL = $(filter-out $(wildcard rtl/fra_port*.sv) rtl/fra_mbist.sv rtl/fra_sram.sv,$(RTL))

.PHONY: handoff-checks top-lef-check top-liberty-check top-lef-antennas port-lef-antennas handoff-checks-bad

handoff-checks: top-lef-check top-liberty-check top-lef-antennas port-lef-antennas

# The top's ports as the RTL declares them, with the partitions and cells as black boxes
$(VIEW_PORTS): FORCE
	mkdir -p $(VIEW_CHECKS)
	rm -f $@
	yosys -q -p "read_liberty -lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  $(VIEW_PARTITION)/fra_port_typ.lib; read_slang --top creamery_fra $(VIEW_RTL); \
	  tee -q -o $@ portlist creamery_fra" >$(VIEW_CHECKS)/ports.log 2>&1 || { tail -5 $(VIEW_CHECKS)/ports.log; exit 1; }

top-lef-check: $(VIEW_PORTS)
	VIEW_PORTS=$(VIEW_PORTS) VIEW_LEF=$(VIEW_LEF) VIEW_ODB=$(TOP_FINAL_ODB) \
	  TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  openroad -exit -no_init -no_splash -threads 4 scripts/check_top_lef.tcl

top-liberty-check: $(VIEW_PORTS)
	status=0; \
	for corner in $(VIEW_CORNERS); do \
	  VIEW_PORTS=$(VIEW_PORTS) VIEW_CORNER=$$corner VIEW_LIBERTY=$(VIEW_FOLDER)/creamery_fra_$$corner.lib \
	    sta -no_init -no_splash -exit scripts/check_top_liberty.tcl || status=1; \
	done; \
	exit $$status

# Antenna areas on the pins of both LEFs
# No link packet uses bits 27 to 12 of link_data, which nothing inside the top reads, so those
# pins state no gate area.
VIEW_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
VIEW_PORT_LEF ?= $(VIEW_PARTITION)/fra_port.lef
VIEW_UNREAD = $(foreach bit,$(shell seq 12 27),link_data[$(bit)])

top-lef-antennas:
	TECH_LEF=$(VIEW_TECH_LEF) VIEW_LEF=$(VIEW_LEF) VIEW_MACRO=creamery_fra VIEW_UNREAD="$(VIEW_UNREAD)" \
	  openroad -python -no_splash -exit scripts/check_lef_antennas.py

port-lef-antennas:
	TECH_LEF=$(VIEW_TECH_LEF) VIEW_LEF=$(VIEW_PORT_LEF) VIEW_MACRO=fra_port \
	  openroad -python -no_splash -exit scripts/check_lef_antennas.py

# Each read-back on a bad input, where it must fail
VIEW_BAD = $(VIEW_CHECKS)/bad
VIEW_RAW_LEF = $(FLOW_WORK)/objects/ihp-sg13g2/creamery_fra/$(TOP_FINAL_VARIANT)/creamery_fra_abstract.lef
VIEW_RAW_PORT_LEF = $(FLOW_WORK)/objects/ihp-sg13g2/fra_port/$(PORT_FINAL_VARIANT)/fra_port_abstract.lef
VIEW_EXPECT_FAIL = if $(MAKE) --no-print-directory $(1) >$(VIEW_BAD)/$(2).log 2>&1; then \
                     echo "$(2): passed on a bad input"; exit 1; fi; grep -h 'FAIL' $(VIEW_BAD)/$(2).log | head -3

handoff-checks-bad:
	rm -rf $(VIEW_BAD)
	mkdir -p $(VIEW_BAD)/swapped $(VIEW_BAD)/short
	@echo "LEF without the pin link_ready"
	awk '/^  PIN link_ready$$/ { skip = 1 } !skip { print } /^  END link_ready$$/ { skip = 0 }' \
	  $(VIEW_LEF) >$(VIEW_BAD)/no_link_ready.lef
	@$(call VIEW_EXPECT_FAIL,top-lef-check VIEW_LEF=$(VIEW_BAD)/no_link_ready.lef,lef_pin)
	@echo "LEF as write_abstract_lef writes it, with an obstruction over the TopMetal2 supply pins"
	test -f $(VIEW_RAW_LEF)
	@$(call VIEW_EXPECT_FAIL,top-lef-check VIEW_LEF=$(VIEW_RAW_LEF),lef_obstruction)
	@echo "slow Liberty handed over as the fast one"
	cp $(VIEW_FOLDER)/creamery_fra_slow.lib $(VIEW_BAD)/swapped/creamery_fra_fast.lib
	@$(call VIEW_EXPECT_FAIL,top-liberty-check VIEW_FOLDER=$(VIEW_BAD)/swapped VIEW_CORNERS=fast,liberty_corner)
	@echo "slow Liberty without the pin link_ready"
	awk '/pin\("link_ready"\)/ { skip = 1; depth = 0 } \
	  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' \
	  $(VIEW_FOLDER)/creamery_fra_slow.lib >$(VIEW_BAD)/short/creamery_fra_slow.lib
	@$(call VIEW_EXPECT_FAIL,top-liberty-check VIEW_FOLDER=$(VIEW_BAD)/short VIEW_CORNERS=slow,liberty_pin)
	@echo "LEF without the gate area of link_valid"
	awk '/^  PIN link_valid$$/ { pin = 1 } pin && /ANTENNAGATEAREA/ { next } /^  END link_valid$$/ { pin = 0 } { print }' \
	  $(VIEW_LEF) >$(VIEW_BAD)/no_link_valid_gate.lef
	@$(call VIEW_EXPECT_FAIL,top-lef-antennas VIEW_LEF=$(VIEW_BAD)/no_link_valid_gate.lef,lef_gate_area)
	@echo "partition LEF as write_abstract_lef writes it, without antenna areas"
	test -f $(VIEW_RAW_PORT_LEF)
	@$(call VIEW_EXPECT_FAIL,port-lef-antennas VIEW_PORT_LEF=$(VIEW_RAW_PORT_LEF),port_lef_antennas)
	@echo "handoff-checks-bad: every read-back failed on its bad input"
