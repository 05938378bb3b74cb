# Fill bus from the top's fill register, which may stand 2 mm away
set fill_inputs [get_ports $port_class(fill_in)]
set_input_delay {*}$outside -max [lindex $port_budget(fill_in) 1] $fill_inputs
set_input_delay {*}$outside -min [lindex $port_budget(fill_in) 0] $fill_inputs
