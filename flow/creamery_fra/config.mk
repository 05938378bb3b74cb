# creamery_fra: the assembled block with the four hardened partitions
export DESIGN_NAME = creamery_fra
export PLATFORM    = ihp-sg13g2

# Sources
export SYNTH_HDL_FRONTEND = slang
# The partition enters as its abstract, so its own RTL stays out.
PARTITION_RTL = $(wildcard rtl/fra_port*.sv) rtl/fra_mbist.sv rtl/fra_sram.sv
export VERILOG_FILES ?= rtl/fra_secded_pkg.sv \
  $(filter-out rtl/fra_secded_pkg.sv $(PARTITION_RTL),$(sort $(wildcard rtl/*.sv)))
export SDC_FILE      = sdc/creamery_fra/flow.sdc
export FLOW_SDC      = $(SDC_FILE)

# The partition's abstract, one Liberty file a corner
export PARTITION_VIEWS ?= $(WORK_HOME)/results/ihp-sg13g2/fra_port/eco3
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/fra_port.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/fra_port_slow.lib
export ADDITIONAL_GDS  = $(PARTITION_VIEWS)/6_final.gds

# Corners, with the kit's standard-cell Liberty (revision 0.1.4)
CELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib $(PARTITION_VIEWS)/fra_port_slow.lib
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib $(PARTITION_VIEWS)/fra_port_fast.lib
export TYP_LIB_FILES  = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib $(PARTITION_VIEWS)/fra_port_typ.lib
export LIB_FILES      = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7300

# Floorplan
export PRE_FLOORPLAN_TCL  = flow/scripts/top_core.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_replace.tcl
export MAKE_TRACKS        = flow/scripts/tracks.tcl
export FASTROUTE_TCL      = flow/scripts/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export PARTITION_GAP      = 20.16
export TOP_MARGIN         = 10.08
export TOP_PIN_ROWS       = 8
export TOP_MIN_BAND       = 260

export MACRO_PLACEMENT_TCL  = flow/scripts/top_macros.tcl
export MACRO_PLACE_HALO     = 2 2
export POST_MACRO_PLACE_TCL = flow/scripts/top_keepouts.tcl
export PDN_TCL              = flow/scripts/top_pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL  = flow/scripts/top_pins.tcl
# Port buffers are sg13g2_buf_4. The default single-drive buffer at an AHB pin took 0.15 ns to
# drive the wire down to the partition, most of the top's side of the AHB input budget beyond
# the pin's own 3.3 ns (release 1.0's build with the cell library 0.1.4, run 53).
export BUFFER_PORTS_ARGS     = -buffer_cell sg13g2_buf_4
export POST_GLOBAL_PLACE_TCL = flow/scripts/top_place.tcl
# The arbiter's acknowledge registers stand at its centre during global placement
# (flow/scripts/top_registers.tcl). So do the MBIST scheduler's 22 registers, which are all port
# registers: left to the placer they stood by their west pins, 1.8 mm from the clock mux, where
# the tree reached them through long wires 0.53 to 0.67 ns after the mean arrival (runs 42, 46 and
# the trials on run 43's base), over sign-off's port skew of 0.5 ns, and one of them read 175 ps
# of clock slew. Their outputs have 3.6 ns of budget to the west edge.
export PRE_GLOBAL_PLACE_TCL  = flow/scripts/top_registers.tcl
export TOP_CENTRE_MODULE    ?= u_arbiter
export TOP_CENTRE_REGISTERS ?= u_arbiter/ack* u_mbist_scheduler/mbist_pass* u_mbist_scheduler/mbist_done* \
                               u_mbist_scheduler/port_mbist_en*
# The arbiter and flash port stay where global placement puts them unless TOP_ARBITER_SPREAD is
# set. Drawn to 0.4 of their spread around their centres, placed setup on the request paths went
# from -0.34 to +0.10 ns, but global routing overflowed in the middle of the band; at 0.6
# detailed routing still had 1,581 violations after ten iterations and 40 minutes, and moved
# to their centres with their shape kept, global routing reported 1,697 congested gcells
# (run 30).
export TOP_ARBITER_SPREAD   ?=
export PRE_DETAIL_PLACE_TCL  = flow/scripts/top_place_repair.tcl
export PLACE_DENSITY         = 0.50
# Repair buffers on wires that cross a partition land over it and must travel to the band.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1500 1500}
export SCAN_IN_PORTS   = scan_in[24] scan_in[25] scan_in[26] scan_in[27]
export SCAN_OUT_PORTS  = scan_out[24] scan_out[25] scan_out[26] scan_out[27]
export SCAN_MAX_LENGTH = 450
export SCAN_NOT_LAST   = u_reset_sync/stage1*

# Clock tree: IHP's fanout limit of 8 holds on the clock too
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/scripts/top_clock.tcl
# Extraction at the slow corner's maximum RC read the fill bus 0.3 ns worse than the repair's
# estimate after global routing, where a fanout buffer of the smallest size drove 266 fF at 1.7 ns
# of slew. Setup, slew and load are therefore repaired with margin.
export SETUP_SLACK_MARGIN     = 0.30
export HOLD_SLACK_MARGIN      = 0.10
# Partition inputs are held to their minimum budgets instead (flow/scripts/top_hold.tcl), and
# repaired here only where a view's own hold check fails. At 0.02 ns, u_port3's ahb_haddr[8]
# (0.019 ns on run 66's 4_cts) took a hold buffer.
export TOP_INPUT_HOLD_MARGIN  = 0.0
export SLEW_MARGIN            = 50
export CAP_MARGIN             = 30

# Routing
# The stock metrics report after global routing had not ended after five minutes. Its path report
# does not end where an input selects the clock ahead of the reference pins, as the free test_mode
# does here.
export SKIP_REPORT_METRICS     = 1
export MIN_ROUTING_LAYER       = Metal2
# With the arbiter and flash port drawn together, global routing ends with an overflow of about
# 130 in the middle of the band (run 28's trial on the earlier views), which the detailed router
# has the tracks for.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 30 -allow_congestion
export MAX_ROUTING_LAYER       = TopMetal1
export PRE_GLOBAL_ROUTE_TCL    = flow/scripts/top_antennas.tcl
export POST_GLOBAL_ROUTE_TCL   = flow/scripts/top_route_repair.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR     = 1

# Plain filler only, because decap cells break Metal1 spacing next to some cells
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
