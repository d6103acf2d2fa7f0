name,figure,value
psf,bench_bytes_per_cycle,4
psf,bench_latency_cycles,12
psf,cell_area_um2,524191
psf,core_area_um2,4.78928e+06
psf,die_area_um2,4.81436e+06
psf,excepted_endpoints,26312
psf,exceptions,11
psf,hold_slack_ns,0.069319
psf,max_delays_ns,10
psf,period_ns,13.888
psf,power_mw,148.385
psf,setup_slack_ns,0.283375
psf,synth_cells,46667
psf,timed_endpoints,59038
psf,wire_length_um,3.52704e+06
psf_eco,bench_bytes_per_cycle,4
psf_eco,bench_latency_cycles,12
psf_eco,cell_area_um2,524214
psf_eco,core_area_um2,4.78928e+06
psf_eco,die_area_um2,4.81436e+06
psf_eco,excepted_endpoints,26312
psf_eco,exceptions,11
psf_eco,hold_slack_ns,0.06932
psf_eco,max_delays_ns,10
psf_eco,period_ns,13.333
psf_eco,power_mw,152.05
psf_eco,setup_slack_ns,0.130081
psf_eco,synth_cells,46667
psf_eco,timed_endpoints,59038
psf_eco,wire_length_um,3.52701e+06
