# AHB-Lite slave
# The top passes these pins straight through, so the budget is the top's 3.3 ns plus its wire.
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hburst* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$outside -max 3.6 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 3.6 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs
