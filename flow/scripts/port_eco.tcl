# Repair stage on the routed partition, run by make port-eco in its own flow variant
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set ::all_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1]
source flow/scripts/port_route_repair.tcl
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
