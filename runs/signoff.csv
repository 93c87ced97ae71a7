name,figure,value
smu,bench_cycles_per_compression,106.84
smu,synth_cells,79644
