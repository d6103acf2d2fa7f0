name,figure,value
psf,bench_bytes_per_cycle,4
psf,bench_latency_cycles,12
psf,cell_area_um2,524573
psf,core_area_um2,4.78849e+06
psf,die_area_um2,4.81357e+06
psf,excepted_endpoints,26312
psf,exceptions,11
psf,hold_slack_ns,0.062142
psf,max_delays_ns,10
psf,period_ns,13.888
psf,power_mw,148.531
psf,setup_slack_ns,0.342194
psf,synth_cells,46540
psf,timed_endpoints,59038
psf,wire_length_um,3.53219e+06
psf_eco,bench_bytes_per_cycle,4
psf_eco,bench_latency_cycles,12
psf_eco,cell_area_um2,524589
psf_eco,core_area_um2,4.78849e+06
psf_eco,die_area_um2,4.81357e+06
psf_eco,excepted_endpoints,26312
psf_eco,exceptions,11
psf_eco,hold_slack_ns,0.062157
psf_eco,max_delays_ns,10
psf_eco,period_ns,13.333
psf_eco,power_mw,152.207
psf_eco,setup_slack_ns,0.124922
psf_eco,synth_cells,46540
psf_eco,timed_endpoints,59038
psf_eco,wire_length_um,3.5323e+06
