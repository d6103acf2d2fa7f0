name,figure,value
psf,bench_bytes_per_cycle,4
psf,bench_latency_cycles,12
psf,cell_area_um2,515004
psf,core_area_um2,4.77344e+06
psf,die_area_um2,4.79847e+06
psf,excepted_endpoints,2378
psf,exceptions,10
psf,hold_slack_ns,0.050983
psf,max_delays_ns,10
psf,period_ns,13.888
psf,power_mw,149.292
psf,setup_slack_ns,-1.61083
psf,synth_cells,46285
psf,timed_endpoints,50984
psf,wire_length_um,3.94746e+06
