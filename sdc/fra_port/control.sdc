# Invalidation, configuration and the synchronized reset from the top's registers
set control_inputs [get_ports {ctl_invalidate ctl_sector* ctl_cache_enable ctl_prefetch_enable rst_n}]
set control_outputs [get_ports ctl_done]
set_input_delay {*}$outside -max 3.3 $control_inputs
set_input_delay {*}$outside -min 0.0 $control_inputs
set_output_delay {*}$outside -max 3.3 $control_outputs
set_output_delay {*}$outside -min 0.0 $control_outputs
