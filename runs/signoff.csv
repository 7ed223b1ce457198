name,figure,value
sova,bench_burst_cycles,2353
sova,cell_area_um2,308866
sova,core_area_um2,6.84976e+06
sova,die_area_um2,6.9614e+06
sova,excepted_endpoints,770
sova,exceptions,16
sova,hold_slack_ns,0.125474
sova,max_delays_ns,52.12
sova,period_ns,12.12
sova,power_mw,98.938
sova,setup_slack_ns,0.47548
sova,synth_cells,25309
sova,timed_endpoints,18128
sova,wire_length_um,1.59831e+06
