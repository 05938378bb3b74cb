# Block reset
# rst_n is asynchronous at the pin. It reaches the synchronizer's first stage and, through the
# test-mode bypass, every reset pin, so it keeps a bound of one clock period and no hold check.
set_max_delay 7.30 -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer makes the pin's hold time irrelevant, and in test mode rst_n is static.
set_false_path -hold -from [get_ports rst_n]
