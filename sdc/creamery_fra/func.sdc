# creamery_fra in functional mode

create_clock -name clk -period 7.30 [get_ports clk]
set clock_name clk

# Scan and MBIST are off in functional use, so their pins are held at their idle values.
set_case_analysis 0 [get_ports {test_mode scan_en mbist_en}]

source sdc/creamery_fra/environment.sdc
source sdc/creamery_fra/ahb.sdc
source sdc/creamery_fra/flash.sdc
source sdc/creamery_fra/link.sdc
source sdc/creamery_fra/test.sdc
source sdc/creamery_fra/reset.sdc
