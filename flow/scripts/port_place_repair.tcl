# Long nets repaired against their extracted capacitance
# After routing, nets above about 100 fF read 1.7 times the estimated wire capacitance (run 23),
# most of them SRAM inputs that cross the columns, and their slews reached 1 to 2 ns. Slew and
# capacitance repair runs once more with the signal wire capacitance raised by that factor, at
# which only such long nets miss, before the usual setup repair.
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * 1.7}]
estimate_parasitics -placement
repair_design_helper
source $::env(LAYER_PARASITICS_FILE)

source flow/scripts/place_repair.tcl
