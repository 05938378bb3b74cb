# AHB-Lite slave
# The top passes these pins straight through, so the budget is the top's 3.3 ns plus its wire.
set ahb_inputs [get_ports $port_class(ahb_in)]
set ahb_outputs [get_ports $port_class(ahb_out)]
set_input_delay {*}$outside -max [lindex $port_budget(ahb_in) 1] $ahb_inputs
set_input_delay {*}$outside -min [lindex $port_budget(ahb_in) 0] $ahb_inputs
set_output_delay {*}$outside -max [lindex $port_budget(ahb_out) 1] $ahb_outputs
set_output_delay {*}$outside -min [lindex $port_budget(ahb_out) 0] $ahb_outputs
