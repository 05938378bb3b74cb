# creamery_fra in scan shift
# test_mode puts scan_clk through the clock mux onto the whole block, partitions included.

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set clock_name scan_clk

# Shift holds test mode and the scan enable high for the whole load and unload.
set_case_analysis 1 [get_ports {test_mode scan_en}]

source sdc/creamery_fra/environment.sdc
source sdc/creamery_fra/ahb.sdc
source sdc/creamery_fra/flash.sdc
source sdc/creamery_fra/link.sdc
source sdc/creamery_fra/test.sdc
source sdc/creamery_fra/reset.sdc
