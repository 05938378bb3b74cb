# fra_port in functional mode

create_clock -name clk -period 7.30 [get_ports clk]
set clock_name clk

# Scan and MBIST are off in functional use, so their pins are held at their idle values.
set_case_analysis 0 [get_ports {test_mode scan_en mbist_en}]

source sdc/fra_port/environment.sdc
source sdc/fra_port/ahb.sdc
source sdc/fra_port/fill.sdc
source sdc/fra_port/request.sdc
source sdc/fra_port/control.sdc
source sdc/fra_port/test.sdc
