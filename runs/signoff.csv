name,figure,value
huron_bge,bench_beat_latency_cycles,10
huron_bge,bench_idle_end_ns,17269
huron_bge,bench_idle_start_ns,14769
huron_bge,bench_write_gbps,490.9
huron_bge,cell_area_um2,9660.17
huron_bge,core_area_um2,29635.8
huron_bge,die_area_um2,30404.8
huron_bge,excepted_endpoints,95
huron_bge,exceptions,15
huron_bge,hold_slack_ns,0.005009
huron_bge,max_delays_ns,0.8
huron_bge,period_ns,0.941176
huron_bge,power_mw,88.9226
huron_bge,setup_slack_ns,0.004716
huron_bge,synth_cells,61265
huron_bge,timed_endpoints,46385
huron_bge,wire_length_um,599240
huron_bge_eco,bench_beat_latency_cycles,10
huron_bge_eco,bench_idle_end_ns,17269
huron_bge_eco,bench_idle_start_ns,14769
huron_bge_eco,bench_write_gbps,490.9
huron_bge_eco,cell_area_um2,9664.02
huron_bge_eco,core_area_um2,29635.8
huron_bge_eco,die_area_um2,30404.8
huron_bge_eco,excepted_endpoints,95
huron_bge_eco,exceptions,15
huron_bge_eco,hold_slack_ns,0.001408
huron_bge_eco,max_delays_ns,0.8
huron_bge_eco,period_ns,0.941176
huron_bge_eco,power_mw,88.9264
huron_bge_eco,setup_slack_ns,0.004716
huron_bge_eco,synth_cells,60918
huron_bge_eco,timed_endpoints,46385
huron_bge_eco,wire_length_um,600759
