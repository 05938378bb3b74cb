# Scan and MBIST pins, from and to the top's west edge
set test_inputs [get_ports $port_class(test_in)]
set test_outputs [get_ports $port_class(test_out)]
set_input_delay {*}$outside -max [lindex $port_budget(test_in) 1] $test_inputs
set_input_delay {*}$outside -min [lindex $port_budget(test_in) 0] $test_inputs
set_output_delay {*}$outside -max [lindex $port_budget(test_out) 1] $test_outputs
set_output_delay {*}$outside -min [lindex $port_budget(test_out) 0] $test_outputs
