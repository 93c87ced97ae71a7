name,figure,value
smu,bench_cycles_per_compression,106.84
smu,cell_area_um2,12634.6
smu,core_area_um2,41432.4
smu,die_area_um2,42340.8
smu,excepted_endpoints,33740
smu,exceptions,17
smu,hold_slack_ns,0.003882
smu,max_delays_ns,10.909
smu,period_ns,0.909
smu,power_mw,89.9995
smu,setup_slack_ns,0.002137
smu,synth_cells,79689
smu,timed_endpoints,56371
smu,wire_length_um,965857
