# fra_port: the hardened port partition
export DESIGN_NAME = fra_port
export PLATFORM    = ihp-sg13g2

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= rtl/fra_secded_pkg.sv $(filter-out rtl/fra_secded_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE      = sdc/fra_port/flow.sdc
export FLOW_SDC      = $(SDC_FILE)

# SRAM views from the kit
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# Corners: the flow repairs at slow and fast together. The standard cells are read from the kit
# (revision 0.1.4), not from the flow platform's older copy.
CELL_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(CELL_LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# Wire parasitics matched to sign-off's extraction (run 23)
export LAYER_PARASITICS_FILE = flow/scripts/port_rc.tcl

# Synthesis
export SYNTH_HIERARCHICAL     = 1
# Each pair of ways keeps its select apart, and each SRAM its MBIST compare, so that they are
# placed beside the read registers they read. The front end names a module once for each instance.
KEEP_PAIRS    = $(foreach index,0 1,fra_port_way_pair$$fra_port.u_pair$(index))
KEEP_COMPARES = $(foreach index,0 1 2 3 4,fra_port_bist_compare$$fra_port.u_compare$(index))
# The three bus-case compares and the late selects of the slave, the request table and the line buffers
# stay at the ends of their paths (rtl/fra_port_bus_case.sv, rtl/fra_port_late_select.sv).
KEEP_LATE     = $(foreach instance,u_bus_case u_late_bus_case u_address_bus_case,fra_port_bus_case$$fra_port.$(instance)) \
                fra_port_late_select$$fra_port.u_request_table.u_pick_select \
                fra_port_late_select$$fra_port.u_line_buffers.u_read_select fra_port_late_select$$fra_port.u_load_select \
                fra_port_late_select$$fra_port.u_slave.u_address_select
export SYNTH_KEEP_MODULES = $(KEEP_PAIRS) $(KEEP_COMPARES) $(KEEP_LATE) fra_port_block_increment$$fra_port.u_slave.u_next_block
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7300

# Floorplan
export PRE_FLOORPLAN_TCL     = flow/scripts/port_core.tcl
export POST_FLOORPLAN_TCL    = flow/scripts/scan_replace.tcl
export MAKE_TRACKS           = flow/scripts/tracks.tcl
export FASTROUTE_TCL         = flow/scripts/port_fastroute.tcl
export REMOVE_ABC_BUFFERS    = 1
export PARTITION_WIDTH       = 930.24
export PARTITION_UTILIZATION = 0.56
# Routed over synthesized cell area, counted as sign-off counts it (cells and antenna cells, without
# fill): 401,278 over 258,594 um2 (1.552) in run 41, which with the floor of port_core.tcl gave
# 421 rows. The routed partition of runs 42 and 46 filled them to 55.94% (399,823 um2, growth
# 1.546), under the 56% that the partition must reach. With that growth the core takes 420 rows,
# where run 43 grew to 402,075 um2 (56.23%) but missed setup by 0.116 ns on the read-data clock
# gate's enable, which the ECO's skew repair now takes (flow/scripts/eco.tcl).
export PORT_CELL_GROWTH      = 1.546
# The late selects of release 1.1 added cells, and run 60's core took 422 rows, which made the die
# 7.276 mm2 against its 7.27 mm2 goal. 421 rows give 7.262 mm2 (flow/scripts/port_core.tcl); run 60's
# routed cells (411,530 um2) would fill them to 56.74%.
export PORT_MAX_ROWS         = 421

export MACRO_PLACEMENT_TCL   = flow/scripts/port_macros.tcl
export MACRO_PLACE_HALO      = 2 2
export POST_MACRO_PLACE_TCL  = flow/scripts/port_keepouts.tcl
export TAPCELL_TCL           = flow/scripts/port_rows.tcl
export POST_TAPCELL_TCL      = flow/scripts/port_read_registers.tcl
export PORT_WEST_CHANNEL     = 60
export PORT_PAIR_CHANNEL     = 80
export PORT_BACK_GAP         = 10
# Upright, an SRAM's signal pins stand along its edge as close as 0.51 um, and Metal2, their
# layer, runs along that edge, so each pin leaves on a short Metal2 jog. The keep-out on the pin
# edge leaves room for those jogs, and the read registers stand beyond it. 10 um changed global
# routing little (overflow 1,442 to 1,134, run 22).
export PORT_PIN_HALO         = 4
export PORT_NORTH_SHARE      = 0.40
export PDN_TCL               = flow/scripts/port_pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL  = flow/scripts/port_pins.tcl
# Port buffers are sg13g2_buf_4, so that a request output drives the channel wire at the top
# without a single-drive buffer's 0.29 ns (release 1.0's build with the cell library 0.1.4).
export BUFFER_PORTS_ARGS     = -buffer_cell sg13g2_buf_4
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = flow/scripts/port_place_repair.tcl
export PLACE_DENSITY         = 0.45
# Slew and capacitance repair keeps a fifth of each limit in hand: after routing, nets over the
# SRAM columns still read more capacitance than the corrected estimate gives (run 23).
export SLEW_MARGIN           = 20
export CAP_MARGIN            = 20
# improve_placement moves cells into the rowless keep-outs beside the upright SRAM columns and
# then stops (bad optional access), while the legalizer alone places them cleanly
export ENABLE_DPO            = 0
export SCAN_IN_PORTS  = scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
export SCAN_OUT_PORTS = scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
export SCAN_MAX_LENGTH = 450

# Clock tree: IHP's fanout limit of 8 holds on the clock too
# Buffers 200 um apart and clusters up to 100 um across took the mean latency at the slow
# corner from 1.67 to 1.44 ns. The SRAMs join the register tree after it is built.
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 100
export CTS_BUF_DISTANCE       = 200
export PRE_CTS_TCL            = flow/scripts/port_pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/scripts/port_post_cts.tcl
# At 0.05 ns, 33 SRAM data inputs missed hold at the fast corner by up to 0.083 ns after
# extraction (run 23), behind line-buffer registers on an early gated branch.
export HOLD_SLACK_MARGIN      = 0.08

# Routing
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/port_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = flow/scripts/route_layers.tcl
# Overflow is allowed, so that a congested gcell leaves a route to judge rather than none. Up to
# run 32 nearly all of it (287 to 1,400) stood in one column of gcells over each SRAM, which the
# route up to TopMetal1 removed (port_fastroute.tcl).
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 30 -allow_congestion -verbose
# With that overflow each incremental reroute of the repairs at global routing ran for over
# twenty minutes on one thread (run 22), so timing repair and antenna repair wait for the routed
# database (detailed routing's own antenna repair, then the ECO stage).
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR     = 1

# Plain fill only: IHP's decap cells break M1.b beside routed wires
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Final database
export PRE_FINAL_REPORT_TCL = flow/scripts/port_final.tcl
