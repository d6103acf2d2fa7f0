name,figure,value
psf,bench_bytes_per_cycle,4
psf,bench_latency_cycles,12
psf,cell_area_um2,525165
psf,core_area_um2,4.79605e+06
psf,die_area_um2,4.82115e+06
psf,excepted_endpoints,2378
psf,exceptions,10
psf,hold_slack_ns,0.055138
psf,max_delays_ns,10
psf,period_ns,13.888
psf,power_mw,149.204
psf,setup_slack_ns,0.300711
psf,synth_cells,46944
psf,timed_endpoints,51152
psf,wire_length_um,3.503e+06
psf_eco,bench_bytes_per_cycle,4
psf_eco,bench_latency_cycles,12
psf_eco,cell_area_um2,523321
psf_eco,core_area_um2,4.79685e+06
psf_eco,die_area_um2,4.82194e+06
psf_eco,excepted_endpoints,2378
psf_eco,exceptions,10
psf_eco,hold_slack_ns,0.049065
psf_eco,max_delays_ns,10
psf_eco,period_ns,13.333
psf_eco,power_mw,152.81
psf_eco,setup_slack_ns,0.100707
psf_eco,synth_cells,46962
psf_eco,timed_endpoints,51152
psf_eco,wire_length_um,3.57774e+06
