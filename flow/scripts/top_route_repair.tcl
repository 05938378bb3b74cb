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
source flow/scripts/top_hold.tcl
repair_with_partition_inputs 0 repair_timing_helper
global_route -start_incremental
detailed_placement -max_displacement {1500 1500}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# The repairs above put new buffers on partition outputs, and such a buffer is then the first gate
# behind a partition pin, whose abstract has no driver diffusion. In runs 42 and 43 the one on
# port_mbist_pass[12] ended a 750 um Metal2 run down a channel (ratio 490), and the router's diodes,
# placed 20 to 60 um away, did not join that piece. Each such gate gets a diode beside it here
# (73 in run 45, after which sign-off found no antenna violation).
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set added 0
global_route -start_incremental
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "fra_port"} continue
  foreach iterm [$partition getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set diodes {}
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] getName] eq "sg13g2_antennanp"} { lappend diodes [[$load getInst] getLocation] }
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {![$load isInputSignal] || [[$gate getMaster] isBlock] || [[$gate getMaster] getName] eq "sg13g2_antennanp"} continue
      lassign [$gate getLocation] x y
      set covered 0
      foreach location $diodes {
        lassign $location diode_x diode_y
        if {abs($diode_x - $x) + abs($diode_y - $y) < 10 * [$block getDbUnitsPerMicron]} { set covered 1 }
      }
      if {$covered} continue
      while {[$block findInst "repair_antenna_[incr added]"] ne "NULL"} {}
      set inst [odb::dbInst_create $block $diode "repair_antenna_$added"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
    }
  }
}
puts "Placed $added antenna diodes beside repair buffers on partition outputs"
global_connect
detailed_placement -max_displacement {1500 1500}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_diodes.rpt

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
