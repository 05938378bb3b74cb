# Demand and prefetch request channels to the top's arbiter
set request_inputs [get_ports {req_demand_ack req_prefetch_ack}]
set request_outputs [get_ports {req_demand_valid req_demand_line* req_prefetch_valid req_prefetch_line*}]
set_input_delay {*}$outside -max 3.3 $request_inputs
set_input_delay {*}$outside -min 0.0 $request_inputs
# The arbiter launches in the cycle it sees a request, so the outputs leave the top 4.0 ns.
set_output_delay {*}$outside -max 4.0 $request_outputs
set_output_delay {*}$outside -min 0.0 $request_outputs
