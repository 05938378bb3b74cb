# Fill bus from the top's fill register, which may stand 2 mm away
set fill_inputs [get_ports fill_*]
set_input_delay {*}$outside -max 3.3 $fill_inputs
set_input_delay {*}$outside -min 0.0 $fill_inputs
