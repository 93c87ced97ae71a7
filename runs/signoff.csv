name,figure,value
smu,bench_cycles_per_compression,106.84
smu,cell_area_um2,12740.3
smu,core_area_um2,41432.4
smu,die_area_um2,42340.8
smu,excepted_endpoints,33865
smu,exceptions,17
smu,hold_slack_ns,0.005047
smu,max_delays_ns,10.909
smu,period_ns,0.909
smu,power_mw,65.935
smu,setup_slack_ns,0.000423
smu,synth_cells,79790
smu,timed_endpoints,56534
smu,wire_length_um,1.00684e+06
