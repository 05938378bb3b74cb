# fra_port for the flow
# The test pins are left free, so shift and MBIST paths are timed, and repaired for hold, at the
# functional clock.

create_clock -name clk -period 7.30 [get_ports clk]
set clock_name clk

# The library allows 2.5 ns of slew, at which one small gate drives a wire across the block. A
# tighter limit makes the flow put repeaters on such wires before timing repair.
set_max_transition 0.80 [current_design]

source sdc/fra_port/environment.sdc
source sdc/fra_port/ahb.sdc
source sdc/fra_port/fill.sdc
source sdc/fra_port/request.sdc
source sdc/fra_port/control.sdc
source sdc/fra_port/test.sdc

# scan_en and test_mode change only while the clocks are stopped, before shift, capture or MBIST
# starts, so their own paths need no setup at the functional clock. Their hold checks stay.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# The specification asks 365 ps of setup slack on the SRAMs' functional paths, so paths into the
# SRAMs are repaired with that much more uncertainty (and 50 ps in hand for the extraction).
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set_clock_uncertainty -setup [expr {0.22 + 0.365 + 0.05}] [get_pins -of_objects $srams -filter "name == A_CLK"]
