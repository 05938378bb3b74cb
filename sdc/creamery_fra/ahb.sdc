# AHB-Lite slaves of the four masters, each passed straight to its partition
set ahb_inputs [get_ports {ahb*_hsel ahb*_haddr* ahb*_htrans* ahb*_hwrite ahb*_hburst* ahb*_hready}]
set ahb_outputs [get_ports {ahb*_hrdata* ahb*_hreadyout ahb*_hresp}]
set_input_delay {*}$outside -max 3.3 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 3.3 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs
