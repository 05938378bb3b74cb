# Command link from the flash sequencer, which stands far away
set link_inputs [get_ports {link_valid link_data*}]
set link_outputs [get_ports link_ready]
set_input_delay {*}$outside -max 4.0 $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max 4.0 $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs
