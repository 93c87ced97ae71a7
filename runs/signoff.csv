name,figure,value
smu,bench_cycles_per_compression,106.84
smu,cell_area_um2,12801.7
smu,core_area_um2,41432.4
smu,die_area_um2,42340.8
smu,excepted_endpoints,33966
smu,exceptions,17
smu,hold_slack_ns,-0.02793
smu,max_delays_ns,10.909
smu,period_ns,0.909
smu,power_mw,66.2298
smu,setup_slack_ns,0.000684
smu,synth_cells,80242
smu,timed_endpoints,56545
smu,wire_length_um,990029
