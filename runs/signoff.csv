name,figure,value
sova,bench_burst_cycles,2353
sova,cell_area_um2,309516
sova,core_area_um2,6.84976e+06
sova,die_area_um2,6.9614e+06
sova,excepted_endpoints,758
sova,exceptions,16
sova,hold_slack_ns,0.138348
sova,max_delays_ns,76.36
sova,period_ns,12.12
sova,power_mw,98.8044
sova,setup_slack_ns,0.552053
sova,synth_cells,25342
sova,timed_endpoints,18122
sova,wire_length_um,1.6183e+06
sova_eco,bench_burst_cycles,2353
sova_eco,cell_area_um2,311157
sova_eco,core_area_um2,6.84976e+06
sova_eco,die_area_um2,6.9614e+06
sova_eco,excepted_endpoints,5590
sova_eco,exceptions,16
sova_eco,hold_slack_ns,0.138515
sova_eco,max_delays_ns,76.36
sova_eco,period_ns,12.12
sova_eco,power_mw,98.8255
sova_eco,setup_slack_ns,0.552053
sova_eco,synth_cells,25922
sova_eco,timed_endpoints,18146
sova_eco,wire_length_um,1.62944e+06
