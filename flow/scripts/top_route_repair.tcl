# Repair against the global routes
# A repeater on a wire through a channel between partitions can land 500 um from a free row, out
# of reach of the stock repair's legalizer, so that repair is skipped (SKIP_INCREMENTAL_REPAIR) and
# done here with the displacement that placement allows. Antenna repair then follows the repair
# (SKIP_ANTENNA_REPAIR), since its diodes leave the routes in a state that the repair refuses.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement -max_displacement {1500 1500}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement -max_displacement {1500 1500}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Antennas wait for the routed wires. With the overflow that the middle of the band keeps, the
# incremental reroute inside repair_antennas ran for over half an hour here, so the repair after
# detailed routing takes them, beside the diodes at the partitions' edges.
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
