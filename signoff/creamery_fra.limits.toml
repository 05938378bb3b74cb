# Creamery-FRA assembled block: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "ahb*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "flash_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "link_*"
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 40

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode", "mbist_*"]
modes = ["func", "mbist", "shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["clk", "scan_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_hit_latency_cycles"
max = 4

[[goal]]
figure = "bench_miss_latency_cycles"
max = 14

[[goal]]
figure = "bench_contended_miss_latency_cycles"
max = 34

[[goal]]
figure = "bench_hit_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_stream_beats_per_cycle"
min = 0.8

[[goal]]
figure = "bench_mbist_cycles"
max = 40000

# Outline at the specification's partition utilization of 56%: the routed partition's cells and
# SRAMs (824,489 um2) need 421 rows of the 924.48 um wide core, which with the channels and the
# band gives a die of 3,801.60 x 1,910.16 um (7.262 mm2).
[[goal]]
figure = "die_area_um2"
max = 7270000
