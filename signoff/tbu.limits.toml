# Afton-TBU limits, from the specification

kind = "block"
kit = "asap7"

# ceiling: twice the 48,000 planned cells
cells = 96000

[limits]
ir_drop_pct = 3

[timing]
# crossings between gclk and hclk, and asynchronous inputs
max_delay_ns = 0.909

# functional clocks
[[timing.clock]]
name = "gclk"
modes = ["func", "msaa_off"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func", "msaa_off"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# fragment input, west edge: the shader output register is adjacent
[[timing.port]]
name = "frag_*"
modes = ["func", "msaa_off"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

# write-out, east edge: the memory interface is across the core
[[timing.port]]
name = "out_*"
modes = ["func", "msaa_off"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# AHB-Lite and power control, south edge, on hclk
[[timing.port]]
name = ["h*", "msaa_power_*"]
modes = ["func", "msaa_off"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# test ports outside shift, where they are constrained at all
[[timing.port]]
name = "scan_*"
modes = ["func", "msaa_off"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
optional = true

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# drive and load of every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# peak power of each macro, all macros active every cycle
[power]
macro_mw = { fakeram_256x64 = 5.0, fakeram7_256x32 = 3.0, fakeram7_128x64 = 3.0 }

# one quad every two cycles sustained
[[goal]]
figure = "bench_quad_interval"
max = 2.0

# tile flush with no quads: 256 cycles at four resolve lanes, 512 at two
[[goal]]
figure = "flush_lane_cycles"
value = "bench_flush_cycles * bench_resolve_lanes"
max = 1024

# resolve lanes, the sizing parameter
[[goal]]
figure = "bench_resolve_lanes"
min = 2
max = 4

# outline at RTL freeze: 54% starting utilization at 1.6:1, die 114.156 x 181.440 um
[[goal]]
figure = "die_area_um2"
max = 20713

# hold margin for flat timing at the GPU top, from release 2.0 on
[[goal]]
figure = "hold_slack_ns"
min = 0.010
