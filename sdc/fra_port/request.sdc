# Demand and prefetch request channels to the top's arbiter
set request_inputs [get_ports $port_class(ack_in)]
set request_outputs [get_ports $port_class(request_out)]
set_input_delay {*}$outside -max [lindex $port_budget(ack_in) 1] $request_inputs
set_input_delay {*}$outside -min [lindex $port_budget(ack_in) 0] $request_inputs
# The arbiter launches in the cycle it sees a request, so the top's side of the outputs is long.
set_output_delay {*}$outside -max [lindex $port_budget(request_out) 1] $request_outputs
set_output_delay {*}$outside -min [lindex $port_budget(request_out) 0] $request_outputs
