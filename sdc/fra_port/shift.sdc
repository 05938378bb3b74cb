# fra_port in scan shift
# At the top the clock mux puts scan_clk on the partition's clk pin.

create_clock -name scan_clk -period 40.0 [get_ports clk]
set clock_name scan_clk

# Shift holds test mode and the scan enable high for the whole load and unload.
set_case_analysis 1 [get_ports {test_mode scan_en}]

source sdc/fra_port/environment.sdc
source sdc/fra_port/ahb.sdc
source sdc/fra_port/fill.sdc
source sdc/fra_port/request.sdc
source sdc/fra_port/control.sdc
source sdc/fra_port/test.sdc
