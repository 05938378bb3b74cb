# Partition abstract at one corner: the LEF and a timing model of the stage it names
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_SOURCE)
set view_corner $::env(ABSTRACT_CORNER)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# The flow's constraints, against the tree once it is built, with the clock port undriven:
# write_timing_model counts the clock port's driving cell into every arc, which would show the
# top a hold margin that flat timing lacks.
set ::clock_tree_built [expr {[scan $stage %d] >= 4}]
set ::timing_view 1
read_sdc $::env(FLOW_SDC)

write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib

if {$view_corner ne "slow"} {
  exit
}

# LEF with antenna areas
# write_abstract_lef states no antenna areas on the pins, and the top's antenna check then skips
# every net that ends on a partition input. They are added from the nets inside the partition.
source flow/scripts/lef_antennas.tcl
set raw_lef $::env(OBJECTS_DIR)/$::env(DESIGN_NAME)_abstract.lef
write_abstract_lef -bloat_occupied_layers $raw_lef
set areas [read_pin_areas [list $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]]
write_lef_antennas $raw_lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef $areas
