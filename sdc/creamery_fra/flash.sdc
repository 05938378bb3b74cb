# Flash read port, beside the array
set flash_inputs [get_ports flash_rdata*]
set flash_outputs [get_ports {flash_addr* flash_rd}]
set_input_delay {*}$outside -max 2.9 $flash_inputs
set_input_delay {*}$outside -min 0.0 $flash_inputs
set_output_delay {*}$outside -max 2.9 $flash_outputs
set_output_delay {*}$outside -min 0.0 $flash_outputs
