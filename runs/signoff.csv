name,figure,value
psf,bench_bytes_per_cycle,4
psf,bench_latency_cycles,12
psf,cell_area_um2,523456
psf,core_area_um2,4.58347e+06
psf,die_area_um2,4.60814e+06
psf,excepted_endpoints,2382
psf,exceptions,10
psf,hold_slack_ns,0.041398
psf,max_delays_ns,10
psf,period_ns,13.888
psf,power_mw,150.611
psf,setup_slack_ns,-1.67466
psf,synth_cells,46979
psf,timed_endpoints,51497
psf,wire_length_um,4.15544e+06
