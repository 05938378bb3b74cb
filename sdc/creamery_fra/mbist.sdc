# creamery_fra while MBIST runs at speed

create_clock -name clk -period 7.30 [get_ports clk]
set clock_name clk

# MBIST runs with mbist_en held high for the whole run.
set_case_analysis 1 [get_ports mbist_en]

# Scan stays off while MBIST runs.
set_case_analysis 0 [get_ports {test_mode scan_en}]

source sdc/creamery_fra/environment.sdc
source sdc/creamery_fra/ahb.sdc
source sdc/creamery_fra/flash.sdc
source sdc/creamery_fra/link.sdc
source sdc/creamery_fra/test.sdc
source sdc/creamery_fra/reset.sdc
