# Partition abstract at one corner: the LEF and a timing model of the stage it names
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_SOURCE)
set corner $::env(ABSTRACT_CORNER)
lassign [find_sdc_file $stage.odb] stage_number sdc_file
load_design $stage.odb [file tail $sdc_file]

if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {$stage_number >= 4} {
  set_propagated_clock [all_clocks]
}

# write_timing_model counts the clock port's driving cell into every arc, which would show the
# top a hold margin that flat timing lacks, so the clock port is driven ideally here.
set_drive 0 [get_ports clk]
set_clock_latency -source 0 [all_clocks]

write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
