name,figure,value
fallow_fac,bench_cycles_per_sample,171
fallow_fac,bench_fft_busy_cycles,13433
fallow_fac,bench_updates_per_sample,128
fallow_fac,cell_area_um2,2.234e+06
fallow_fac,core_area_um2,5.56264e+06
fallow_fac,die_area_um2,5.7734e+06
fallow_fac,excepted_endpoints,242
fallow_fac,exceptions,14
fallow_fac,hold_slack_ns,0.001596
fallow_fac,max_delays_ns,7.843
fallow_fac,period_ns,7.843
fallow_fac,power_mw,90.0907
fallow_fac,setup_slack_ns,0.062247
fallow_fac,synth_cells,114326
fallow_fac,timed_endpoints,102049
fallow_fac,wire_length_um,9.47169e+06
fallow_fac_eco1,bench_cycles_per_sample,171
fallow_fac_eco1,bench_fft_busy_cycles,13433
fallow_fac_eco1,bench_updates_per_sample,128
fallow_fac_eco1,cell_area_um2,2.29107e+06
fallow_fac_eco1,core_area_um2,5.58375e+06
fallow_fac_eco1,die_area_um2,5.7949e+06
fallow_fac_eco1,excepted_endpoints,244
fallow_fac_eco1,exceptions,14
fallow_fac_eco1,hold_slack_ns,0.064483
fallow_fac_eco1,max_delays_ns,7.843
fallow_fac_eco1,period_ns,7.843
fallow_fac_eco1,power_mw,92.3123
fallow_fac_eco1,setup_slack_ns,0.186556
fallow_fac_eco1,synth_cells,118266
fallow_fac_eco1,timed_endpoints,103951
fallow_fac_eco1,wire_length_um,9.46856e+06
fallow_fac_l4,bench_cycles_per_sample,171
fallow_fac_l4,bench_fft_busy_cycles,13433
fallow_fac_l4,bench_updates_per_sample,128
fallow_fac_l4,cell_area_um2,2.70382e+06
fallow_fac_l4,core_area_um2,6.2834e+06
fallow_fac_l4,die_area_um2,6.50727e+06
fallow_fac_l4,excepted_endpoints,240
fallow_fac_l4,exceptions,14
fallow_fac_l4,hold_slack_ns,0.022872
fallow_fac_l4,max_delays_ns,7.843
fallow_fac_l4,period_ns,7.843
fallow_fac_l4,power_mw,114.181
fallow_fac_l4,setup_slack_ns,0.396988
fallow_fac_l4,synth_cells,138472
fallow_fac_l4,timed_endpoints,124595
fallow_fac_l4,wire_length_um,1.01178e+07
