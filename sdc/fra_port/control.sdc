# Invalidation, configuration and the synchronized reset from the top's registers
set control_inputs [get_ports $port_class(control_in)]
set reset_input [get_ports $port_class(reset_in)]
set control_outputs [get_ports $port_class(done_out)]
set_input_delay {*}$outside -max [lindex $port_budget(control_in) 1] $control_inputs
set_input_delay {*}$outside -min [lindex $port_budget(control_in) 0] $control_inputs
set_input_delay {*}$outside -max [lindex $port_budget(reset_in) 1] $reset_input
set_input_delay {*}$outside -min [lindex $port_budget(reset_in) 0] $reset_input
set_output_delay {*}$outside -max [lindex $port_budget(done_out) 1] $control_outputs
set_output_delay {*}$outside -min [lindex $port_budget(done_out) 0] $control_outputs
