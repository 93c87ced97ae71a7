# BAGPIPE-SMU limits, from the specification

kind = "block"
kit = "asap7"

# planned size as a ceiling, twice the 52,000-cell estimate
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# each macro's power for static IR drop
[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeram_256x128 = 3.0 }

# core clock, DFI clock at 1:2
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# fabric clock
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

# scan shift, every clock at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# ingress stream, memory-side neighbour adjacent
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.364]
output_ns = [0.0, 0.364]

# egress stream, trace writer across a channel
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.409]
output_ns = [0.0, 0.409]
load_ff = 10.0

# AHB-Lite configuration
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# every other port and every port in shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# sustained workload, cycles per compression
[[goal]]
figure = "bench_cycles_per_compression"
max = 112.0

# outline fixed at RTL freeze: rectangle 1.6:1 at 53% starting utilization,
# die 259.632 x 163.080 um
[[goal]]
figure = "die_area_um2"
min = 42330.0
max = 42350.0
