# fra_port while MBIST runs at speed

create_clock -name clk -period 7.30 [get_ports clk]
set clock_name clk

# MBIST runs with scan off and mbist_en held high for the whole run.
set_case_analysis 1 [get_ports mbist_en]

# Scan stays off while MBIST runs.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source sdc/fra_port/environment.sdc
source sdc/fra_port/ahb.sdc
source sdc/fra_port/fill.sdc
source sdc/fra_port/request.sdc
source sdc/fra_port/control.sdc
source sdc/fra_port/test.sdc
