# Netlist checks of both levels, also run alone from the repository's root (make -f tests/tests.mk)
# A level is a database (.odb) or a netlist (.v), for example make scan-shift TEST_STAGE=3_place.

TEST_VARIANT ?= base
TEST_STAGE ?= 6_final
TEST_RESULTS ?= build/flow/results/ihp-sg13g2
TEST_WORK ?= build/testscripts

# The finished levels are the variants after their last ECO rounds (flow/flow.mk).
PORT_VARIANT ?= eco3
PORT_DESIGN ?= $(TEST_RESULTS)/fra_port/$(PORT_VARIANT)/$(TEST_STAGE).odb
TOP_VARIANT ?= eco3
TOP_DESIGN ?= $(TEST_RESULTS)/creamery_fra/$(TOP_VARIANT)/$(TEST_STAGE).odb

.PHONY: scan-shift scan-shift-port scan-shift-top xcheck xcheck-port xcheck-top \
        mbist-netlist mbist-netlist-port mbist-netlist-top test-doc stream-two-buffers extra-runs \
        stream-line-rate stream-line-rate-2 stream-line-rate-3 stream-line-rate-5 stream-line-rate-6 \
        stream-line-steps stream-line-steps-2 stream-line-steps-3 stream-line-steps-4 stream-line-steps-5 \
        stream-line-steps-6 stream-line-pauses stream-line-pauses-2 stream-line-pauses-3 stream-line-pauses-4 \
        stream-line-pauses-5 stream-line-pauses-6 \
        sram-faults sram-faults-bad port-equiv port-equiv-bad buffer-replacement buffer-replacement-bad

# Scan shift on both levels
scan-shift: scan-shift-port scan-shift-top

scan-shift-port:
	scripts/scan_shift.sh fra_port $(TEST_WORK)/scan_shift_fra_port $(PORT_DESIGN)

scan-shift-top:
	scripts/scan_shift.sh creamery_fra $(TEST_WORK)/scan_shift_creamery_fra $(TOP_DESIGN) $(PORT_DESIGN)

# No control output unknown after reset, on the assembled block
xcheck: xcheck-top

xcheck-port:
	scripts/xcheck_reset.sh fra_port $(TEST_WORK)/xcheck_fra_port $(PORT_DESIGN)

xcheck-top:
	scripts/xcheck_reset.sh creamery_fra $(TEST_WORK)/xcheck_creamery_fra $(TOP_DESIGN) $(PORT_DESIGN)

# MBIST on the assembled block, clean and with one stuck read data bit at a time
mbist-netlist: mbist-netlist-top

mbist-netlist-port:
	scripts/mbist_netlist.sh fra_port $(TEST_WORK)/mbist_fra_port $(PORT_DESIGN)

mbist-netlist-top:
	scripts/mbist_netlist.sh creamery_fra $(TEST_WORK)/mbist_creamery_fra $(TOP_DESIGN) $(PORT_DESIGN)

# Stream run at the smallest LINE_BUFFERS that the specification allows, on a copy of the RTL
stream-two-buffers:
	scripts/stream_buffers.sh 2 $(TEST_WORK)/stream_two_buffers

# The runs of the RTL repairs and of two sign-off mutants' cases, which the bench's limit of
# twelve runs keeps out of design.json (sign-off takes them as an extra bench for coverage and mutants)
extra-runs:
	scripts/stream_buffers.sh 4 $(TEST_WORK)/extra_runs suspend_after_reset
	STREAM_REUSE=1 scripts/stream_buffers.sh 4 $(TEST_WORK)/extra_runs walk_meets_write
	STREAM_REUSE=1 scripts/stream_buffers.sh 4 $(TEST_WORK)/extra_runs stream_line_rate
	STREAM_REUSE=1 scripts/stream_buffers.sh 4 $(TEST_WORK)/extra_runs write_meets_disable
	STREAM_REUSE=1 scripts/stream_buffers.sh 4 $(TEST_WORK)/extra_runs walk_clears_last_write
	STREAM_REUSE=1 scripts/stream_buffers.sh 4 $(TEST_WORK)/extra_runs stream_line_steps

# Line rate of one stream at W = 0 to 5 with the other LINE_BUFFERS that the specification allows
stream-line-rate: stream-line-rate-2 stream-line-rate-3 stream-line-rate-5 stream-line-rate-6

stream-line-rate-2:
	scripts/stream_buffers.sh 2 $(TEST_WORK)/stream_line_rate_2 stream_line_rate

stream-line-rate-3:
	scripts/stream_buffers.sh 3 $(TEST_WORK)/stream_line_rate_3 stream_line_rate

stream-line-rate-5:
	scripts/stream_buffers.sh 5 $(TEST_WORK)/stream_line_rate_5 stream_line_rate

stream-line-rate-6:
	scripts/stream_buffers.sh 6 $(TEST_WORK)/stream_line_rate_6 stream_line_rate

# Every line of a stream held to its step, fresh and after a stream at another W, at each LINE_BUFFERS
# that the specification allows
stream-line-steps: stream-line-steps-2 stream-line-steps-3 stream-line-steps-4 stream-line-steps-5 stream-line-steps-6

stream-line-steps-2:
	scripts/stream_buffers.sh 2 $(TEST_WORK)/stream_line_steps_2 stream_line_steps

stream-line-steps-3:
	scripts/stream_buffers.sh 3 $(TEST_WORK)/stream_line_steps_3 stream_line_steps

stream-line-steps-4:
	scripts/stream_buffers.sh 4 $(TEST_WORK)/stream_line_steps_4 stream_line_steps

stream-line-steps-5:
	scripts/stream_buffers.sh 5 $(TEST_WORK)/stream_line_steps_5 stream_line_steps

stream-line-steps-6:
	scripts/stream_buffers.sh 6 $(TEST_WORK)/stream_line_steps_6 stream_line_steps

# Each line's step when the master reads slower than the stream or pauses, at each LINE_BUFFERS that the
# specification allows
stream-line-pauses: stream-line-pauses-2 stream-line-pauses-3 stream-line-pauses-4 stream-line-pauses-5 \
                    stream-line-pauses-6

stream-line-pauses-2:
	scripts/stream_buffers.sh 2 $(TEST_WORK)/stream_line_pauses_2 stream_line_pauses

stream-line-pauses-3:
	scripts/stream_buffers.sh 3 $(TEST_WORK)/stream_line_pauses_3 stream_line_pauses

stream-line-pauses-4:
	scripts/stream_buffers.sh 4 $(TEST_WORK)/stream_line_pauses_4 stream_line_pauses

stream-line-pauses-5:
	scripts/stream_buffers.sh 5 $(TEST_WORK)/stream_line_pauses_5 stream_line_pauses

stream-line-pauses-6:
	scripts/stream_buffers.sh 6 $(TEST_WORK)/stream_line_pauses_6 stream_line_pauses

# SRAM fault runs on the RTL, and on a copy whose ways 0 and 1 swap names, where they must fail
sram-faults:
	scripts/sram_faults.sh $(TEST_WORK)/sram_faults

sram-faults-bad:
	mkdir -p $(TEST_WORK)
	if SRAM_FAULT_SWAP=1 scripts/sram_faults.sh $(TEST_WORK)/sram_faults_bad >$(TEST_WORK)/sram_faults_bad.log 2>&1; then \
	  echo "sram-faults passed on swapped ways"; exit 1; fi
	grep -E 'FAIL' $(TEST_WORK)/sram_faults_bad.log

# Line-buffer replacement with the cache disabled, on the RTL, and on copies with sign-off's top
# mutants 26 and 91, each of which must fail the case of its own partition
BUFFER_BAD = if BUFFER_MUTANT=$(1) scripts/buffer_replacement.sh $(TEST_WORK)/buffer_replacement_$(1) \
               >$(TEST_WORK)/buffer_replacement_$(1).log 2>&1; then \
               echo "buffer-replacement passed on mutant $(1)"; exit 1; fi; \
             grep -E '^BUFFER CASE FAIL $(2) port $(3):' $(TEST_WORK)/buffer_replacement_$(1).log

buffer-replacement:
	scripts/buffer_replacement.sh $(TEST_WORK)/buffer_replacement

buffer-replacement-bad:
	mkdir -p $(TEST_WORK)
	$(call BUFFER_BAD,26,least_recent,1)
	$(call BUFFER_BAD,91,unread_prefetch,2)

# The partition's RTL against release 1.0's (rtl/fra_port_bus_case.sv and the request table's late pick
# restructure it without a change of function), and a copy whose read-data clock gate's enable
# swaps its taken and other choices, where it must fail
EQUIV_REVISION ?= 78741f9
# Release 1.0 wrote a line prefetched with the cache disabled into the cache at its first read
# after the cache was enabled again, and let a walk clear the valid bit that a cache write set in
# the same cycle. Both fixes are applied to release 1.0's copy too.
# Release 1.0 also read the tag word of a check again while the data step was busy, and raised a
# prefetch without counting the buffers that its fill would find free. The copy gets the held
# compare and the registered room count that gates a prefetch, with the buffers' marks of lines
# prefetched for the current stream.
export EQUIV_GOLD_EDITS ?= tests/cases/equiv_cacheable.sed tests/cases/equiv_walk_write.sed \
  tests/cases/equiv_held_compare.sed tests/cases/equiv_write_busy.sed tests/cases/equiv_prefetch_fill.sed \
  tests/cases/equiv_stream_room.sed tests/cases/equiv_prefetch_room.sed

port-equiv:
	scripts/rtl_equiv.sh $(EQUIV_REVISION) $(TEST_WORK)/port_equiv

port-equiv-bad:
	rm -rf $(TEST_WORK)/port_equiv_bad_rtl
	mkdir -p $(TEST_WORK)/port_equiv_bad_rtl
	cp rtl/*.sv $(TEST_WORK)/port_equiv_bad_rtl/
	sed -i 's/({{late_take\[2\], late_take\[0\]}, {late_other\[2\], late_other\[0\]}})/({{late_other[2], late_other[0]}, {late_take[2], late_take[0]}})/' \
	  $(TEST_WORK)/port_equiv_bad_rtl/fra_port.sv
	! cmp -s rtl/fra_port.sv $(TEST_WORK)/port_equiv_bad_rtl/fra_port.sv
	if scripts/rtl_equiv.sh $(EQUIV_REVISION) $(TEST_WORK)/port_equiv_bad $(TEST_WORK)/port_equiv_bad_rtl \
	  >$(TEST_WORK)/port_equiv_bad.log 2>&1; then echo "port-equiv passed on a swapped clock gate enable"; exit 1; fi
	grep -E 'RTL EQUIV FAIL' $(TEST_WORK)/port_equiv_bad.log

# Chain tables of the test description
test-doc:
	scripts/test_doc.sh $(TEST_WORK)/test_doc $(TOP_DESIGN) $(PORT_DESIGN) doc/test_chains.rst

# Each check on a damaged copy of the placed databases, where it must fail
BAD_WORK ?= $(TEST_WORK)/bad
BAD_PORT ?= $(TEST_RESULTS)/fra_port/$(TEST_VARIANT)/3_place.odb
BAD_TOP ?= $(TEST_RESULTS)/creamery_fra/$(TEST_VARIANT)/3_place.odb
BAD_ODB = CASE_OUTPUT=$(BAD_WORK)/$(1).odb openroad -exit -no_init -threads 4 tests/cases/$(1).tcl \
          >$(BAD_WORK)/$(1).log 2>&1 || { cat $(BAD_WORK)/$(1).log; exit 1; }
BAD_RUN = if $(MAKE) --no-print-directory -f tests/tests.mk $(1) TEST_WORK=$(BAD_WORK)/$(2) \
            >$(BAD_WORK)/$(2).run.log 2>&1; then echo "$(2): $(1) passed on a bad input"; exit 1; fi; \
          grep -E 'FAIL|wrong|unknown|is 0' $(BAD_WORK)/$(2).run.log

.PHONY: bad-inputs
bad-inputs:
	rm -rf $(BAD_WORK)
	mkdir -p $(BAD_WORK)
	CASE_ODB=$(BAD_PORT) $(call BAD_ODB,scan_cut)
	CASE_ODB=$(BAD_PORT) $(call BAD_ODB,scan_long)
	CASE_ODB=$(BAD_PORT) $(call BAD_ODB,scan_enable)
	CASE_ODB=$(BAD_PORT) $(call BAD_ODB,mbist_sram_fault)
	CASE_ODB=$(BAD_PORT) $(call BAD_ODB,mbist_way_swap)
	CASE_ODB=$(BAD_TOP) $(call BAD_ODB,scan_sync_last)
	CASE_ODB=$(BAD_TOP) $(call BAD_ODB,xcheck_lost_reset)
	$(call BAD_RUN,scan-shift-port PORT_DESIGN=$(BAD_WORK)/scan_cut.odb,scan_cut)
	$(call BAD_RUN,scan-shift-port PORT_DESIGN=$(BAD_WORK)/scan_long.odb,scan_long)
	$(call BAD_RUN,scan-shift-port PORT_DESIGN=$(BAD_WORK)/scan_enable.odb,scan_enable)
	$(call BAD_RUN,scan-shift-top TOP_DESIGN=$(BAD_WORK)/scan_sync_last.odb PORT_DESIGN=$(BAD_PORT),scan_sync_last)
	$(call BAD_RUN,xcheck TOP_DESIGN=$(BAD_WORK)/xcheck_lost_reset.odb PORT_DESIGN=$(BAD_PORT),xcheck_lost_reset)
	$(call BAD_RUN,mbist-netlist TOP_DESIGN=$(BAD_TOP) PORT_DESIGN=$(BAD_WORK)/mbist_sram_fault.odb,mbist_sram_fault)
	$(call BAD_RUN,mbist-netlist TOP_DESIGN=$(BAD_TOP) PORT_DESIGN=$(BAD_WORK)/mbist_way_swap.odb,mbist_way_swap)
	$(call BAD_RUN,scan-shift-port PORT_DESIGN=$(BAD_WORK)/missing.odb,missing_database)
	$(call BAD_RUN,mbist-netlist TOP_DESIGN=$(BAD_TOP) PORT_DESIGN=$(BAD_PORT) SIM_TIMEOUT=20,time_out)
	@echo "bad-inputs: every check failed on its bad input"
