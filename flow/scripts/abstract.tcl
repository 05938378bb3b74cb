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
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
