# Wire parasitics for the partition's estimates
# Against sign-off's extraction of the routed partition (run 23), the platform's values read wire
# capacitance 1.19 times low on the median net, 1.24 on the clock nets and 1.7 on nets above
# 100 fF, which mostly run over the SRAM columns. Capacitance here is the platform's times 1.15
# on signal layers and wires and 1.2 on the clock wires, resistance the platform's. A scale of
# 1.35 on every net made the placed partition 0.7 ns slower than sign-off had found it; the long
# nets get their own repair before legalization (flow/scripts/port_place_repair.tcl).
source $::env(PLATFORM_DIR)/setRC.tcl

set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.94489E-04
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 2.10257E-04
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.91422E-04
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 9.86046E-05
set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.99033E-04
set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.73774E-04
