name,figure,value
sova,bench_burst_cycles,2353
sova,cell_area_um2,307178
sova,core_area_um2,6.84976e+06
sova,die_area_um2,6.9614e+06
sova,excepted_endpoints,818
sova,exceptions,16
sova,hold_slack_ns,0.12829
sova,max_delays_ns,76.36
sova,period_ns,12.12
sova,power_mw,68.822
sova,setup_slack_ns,0.330826
sova,standard_cell_power_mw,22.2417
sova,synth_cells,25505
sova,timed_endpoints,17742
sova,wire_length_um,1.62078e+06
sova_eco,bench_burst_cycles,2353
sova_eco,cell_area_um2,308820
sova_eco,core_area_um2,6.84976e+06
sova_eco,die_area_um2,6.9614e+06
sova_eco,excepted_endpoints,5650
sova_eco,exceptions,16
sova_eco,hold_slack_ns,0.128262
sova_eco,max_delays_ns,76.36
sova_eco,period_ns,12.12
sova_eco,power_mw,68.8358
sova_eco,setup_slack_ns,0.313049
sova_eco,standard_cell_power_mw,22.2627
sova_eco,synth_cells,26196
sova_eco,timed_endpoints,17766
sova_eco,wire_length_um,1.63036e+06
