name,figure,value
creamery_fra,bench_contended_miss_latency_cycles,32
creamery_fra,bench_cycles,5046
creamery_fra,bench_hit_beats_per_cycle,1
creamery_fra,bench_hit_latency_cycles,4
creamery_fra,bench_mbist_cycles,5132
creamery_fra,bench_miss_latency_cycles,13
creamery_fra,bench_stream_beats_per_cycle,0.801
creamery_fra,cell_area_um2,182944
creamery_fra,core_area_um2,7.13263e+06
creamery_fra,die_area_um2,7.26166e+06
creamery_fra,excepted_endpoints,298
creamery_fra,exceptions,6
creamery_fra,hold_slack_ns,0.060862
creamery_fra,max_delays_ns,7.3
creamery_fra,period_ns,7.3
creamery_fra,power_mw,167.771
creamery_fra,setup_slack_ns,0.278654
creamery_fra,synth_cells,5949
creamery_fra,timed_endpoints,9442
creamery_fra,wire_length_um,2.0235e+06
fra_port,bench_contended_miss_latency_cycles,32
fra_port,bench_cycles,5046
fra_port,bench_hit_beats_per_cycle,1
fra_port,bench_hit_latency_cycles,4
fra_port,bench_mbist_cycles,5132
fra_port,bench_miss_latency_cycles,13
fra_port,bench_stream_beats_per_cycle,0.801
fra_port,cell_area_um2,417613
fra_port,core_area_um2,1.4712e+06
fra_port,die_area_um2,1.4874e+06
fra_port,excepted_endpoints,0
fra_port,exceptions,4
fra_port,hold_slack_ns,0.029622
fra_port,period_ns,7.3
fra_port,power_mw,39.1654
fra_port,setup_slack_ns,0.060941
fra_port,synth_cells,21178
fra_port,timed_endpoints,20466
fra_port,wire_length_um,1.74903e+06
