name,figure,value
psf,bench_bytes_per_cycle,4
psf,bench_latency_cycles,12
psf,cell_area_um2,502295
psf,core_area_um2,4.66747e+06
psf,die_area_um2,4.69255e+06
psf,excepted_endpoints,2342
psf,exceptions,10
psf,hold_slack_ns,-0.008747
psf,max_delays_ns,10
psf,period_ns,13.888
psf,power_mw,142.181
psf,setup_slack_ns,-2.27219
psf,synth_cells,43769
psf,timed_endpoints,49511
psf,wire_length_um,4.52668e+06
