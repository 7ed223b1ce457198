name,figure,value
sova,bench_burst_cycles,2353
sova,cell_area_um2,323426
sova,core_area_um2,6.84976e+06
sova,die_area_um2,6.9614e+06
sova,excepted_endpoints,822
sova,exceptions,16
sova,hold_slack_ns,0.110481
sova,max_delays_ns,76.36
sova,period_ns,12.12
sova,power_mw,69.5483
sova,setup_slack_ns,1.49619
sova,standard_cell_power_mw,22.9702
sova,synth_cells,27220
sova,timed_endpoints,17744
sova,wire_length_um,1.58735e+06
sova_90mhz,bench_burst_cycles,2353
sova_90mhz,cell_area_um2,323426
sova_90mhz,core_area_um2,6.84976e+06
sova_90mhz,die_area_um2,6.9614e+06
sova_90mhz,excepted_endpoints,822
sova_90mhz,exceptions,16
sova_90mhz,hold_slack_ns,0.110481
sova_90mhz,max_delays_ns,73.33
sova_90mhz,period_ns,11.11
sova_90mhz,power_mw,72.0848
sova_90mhz,setup_slack_ns,0.486185
sova_90mhz,standard_cell_power_mw,24.9502
sova_90mhz,synth_cells,27220
sova_90mhz,timed_endpoints,17744
sova_90mhz,wire_length_um,1.58735e+06
sova_eco,bench_burst_cycles,2353
sova_eco,cell_area_um2,323426
sova_eco,core_area_um2,6.84976e+06
sova_eco,die_area_um2,6.9614e+06
sova_eco,excepted_endpoints,5654
sova_eco,exceptions,16
sova_eco,hold_slack_ns,0.11046
sova_eco,max_delays_ns,76.36
sova_eco,period_ns,12.12
sova_eco,power_mw,69.5598
sova_eco,setup_slack_ns,1.49619
sova_eco,standard_cell_power_mw,22.9889
sova_eco,synth_cells,26277
sova_eco,timed_endpoints,17768
sova_eco,wire_length_um,1.596e+06
sova_eco_90mhz,bench_burst_cycles,2353
sova_eco_90mhz,cell_area_um2,323426
sova_eco_90mhz,core_area_um2,6.84976e+06
sova_eco_90mhz,die_area_um2,6.9614e+06
sova_eco_90mhz,excepted_endpoints,5654
sova_eco_90mhz,exceptions,16
sova_eco_90mhz,hold_slack_ns,0.11046
sova_eco_90mhz,max_delays_ns,73.33
sova_eco_90mhz,period_ns,11.11
sova_eco_90mhz,power_mw,72.0948
sova_eco_90mhz,setup_slack_ns,0.486185
sova_eco_90mhz,standard_cell_power_mw,24.9687
sova_eco_90mhz,synth_cells,26277
sova_eco_90mhz,timed_endpoints,17768
sova_eco_90mhz,wire_length_um,1.596e+06
