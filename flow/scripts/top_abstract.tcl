# Top abstract at one corner: the LEF and a timing model of the final database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set view_corner $::env(ABSTRACT_CORNER)
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Functional constraints on the built tree, with the clock pins undriven as in the partition's views
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(ABSTRACT_SDC)

write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib

if {$view_corner ne "slow"} {
  exit
}

# LEF
# write_abstract_lef also covers TopMetal2 with an obstruction, over the straps that it writes as
# the VDD and VSS pins. The chip connects to those straps, so obstructions stop at the top's
# highest signal layer.
set raw_lef $::env(OBJECTS_DIR)/$::env(DESIGN_NAME)_abstract.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

set tech [[ord::get_db] getTech]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set input [open $raw_lef]
set trimmed_lef $::env(OBJECTS_DIR)/$::env(DESIGN_NAME)_trimmed.lef
set output [open $trimmed_lef w]
set in_obstruction 0
set keep 1
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
    set keep [expr {[[$tech findLayer $name] getRoutingLevel] <= $highest}]
  }
  if {$keep} {
    puts $output $line
  }
}
close $input
close $output

# Antenna areas on the pins
# Areas come from the LEFs that the flow reads, so a partition load takes its own from the LEF in
# PARTITION_VIEWS, even where the database was built on an older LEF without them.
source flow/scripts/lef_antennas.tcl
set areas [read_pin_areas [list $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]]
write_lef_antennas $trimmed_lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef $areas
