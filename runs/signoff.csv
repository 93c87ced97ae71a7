name,figure,value
smu,bench_cycles_per_compression,106.84
smu,cell_area_um2,12643.2
smu,core_area_um2,41432.4
smu,die_area_um2,42340.8
smu,excepted_endpoints,3344
smu,exceptions,16
smu,hold_slack_ns,-0.012115
smu,max_delays_ns,10.909
smu,period_ns,0.909
smu,power_mw,85.2245
smu,setup_slack_ns,-0.327454
smu,synth_cells,79644
smu,timed_endpoints,44983
smu,wire_length_um,953709
