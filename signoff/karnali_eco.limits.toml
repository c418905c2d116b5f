# Karnali-XP specification limits, ECO revision
kind = "block"
kit = "asap7"

# planned size as the size check counts it, corrected to the three-way trial synthesis
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power assumed for IR drop
[power]
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_256x32 = 0.6
macro_mw.fakeram7_64x28 = 0.6

# clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# input stream, west edge
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# event stream, east edge
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# APB and interrupt, south edge
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained workload
[[goal]]
figure = "bench_chardata_bytes_per_cycle"
min = 32.0

[[goal]]
figure = "bench_known_name_rate"
min = 1.0

[[goal]]
figure = "bench_tag_latency_max_cycles"
max = 13

# outline: 1.3 by 1 at 52% utilization of the routed cells and macros, with the core margins
[[goal]]
figure = "die_area_um2"
max = 74650
