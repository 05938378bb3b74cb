# Scan and MBIST pins on the west edge
set test_inputs [get_ports {scan_in* scan_en test_mode mbist_en}]
set test_outputs [get_ports {scan_out* mbist_done mbist_pass*}]
set_input_delay {*}$outside -max 3.6 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 3.6 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs
