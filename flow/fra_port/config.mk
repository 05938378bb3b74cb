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

# Corners: the flow repairs at slow and fast together
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HIERARCHICAL     = 1
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7300

# Floorplan
export PRE_FLOORPLAN_TCL     = flow/scripts/port_core.tcl
export POST_FLOORPLAN_TCL    = flow/scripts/scan_replace.tcl
export MAKE_TRACKS           = flow/scripts/tracks.tcl
export FASTROUTE_TCL         = flow/scripts/port_fastroute.tcl
export REMOVE_ABC_BUFFERS    = 1
export PARTITION_UTILIZATION = 0.56
export CHANNEL_WIDTH         = 70

export MACRO_PLACEMENT_TCL   = flow/scripts/port_macros.tcl
export MACRO_PLACE_HALO      = 2 2
export POST_MACRO_PLACE_TCL  = flow/scripts/port_keepouts.tcl
export PORT_BAND_MIDDLE      = 80
export PORT_BAND_NORTH_SHARE = 0.35
export PDN_TCL               = flow/scripts/port_pdn.tcl

# Placement
export PRE_IO_PLACEMENT_TCL  = flow/scripts/port_pins.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = flow/scripts/place_repair.tcl
export PLACE_DENSITY         = 0.60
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
export HOLD_SLACK_MARGIN      = 0.05

# Routing
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/port_global_route.tcl
# The strips' side channels overflow at global routing, so the router keeps going and detailed
# routing works the crossings out on every track. Each incremental reroute, of the repairs or of
# an antenna round, then took from five to over ten minutes, so the repairs and the antenna
# rounds wait for the routed database. Detailed routing stops after its third pass, since the
# first alone left about 20,000 violations in seven minutes.
export GLOBAL_ROUTE_ARGS       = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export DETAILED_ROUTE_END_ITERATION = 2
export SKIP_ANTENNA_REPAIR          = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Plain fill only: IHP's decap cells break M1.b beside routed wires
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Final database
export PRE_FINAL_REPORT_TCL = flow/scripts/port_final.tcl
