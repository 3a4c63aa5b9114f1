name,figure,value
nubrel_tae,bench_latency_cycles,9
nubrel_tae,bench_refresh_cycles,3072
nubrel_tae,bench_samples_per_cycle,4
nubrel_tae,cell_area_um2,8957.72
nubrel_tae,core_area_um2,23682.6
nubrel_tae,die_area_um2,24523.6
nubrel_tae,die_aspect_ratio,4
nubrel_tae,excepted_endpoints,4
nubrel_tae,exceptions,7
nubrel_tae,hold_slack_ns,0.005076
nubrel_tae,max_delays_ns,3.764
nubrel_tae,period_ns,0.941
nubrel_tae,power_mw,57.5361
nubrel_tae,setup_slack_ns,0.044434
nubrel_tae,synth_cells,62274
nubrel_tae,timed_endpoints,36127
nubrel_tae,wire_length_um,361255
