# Oropendola-CVA limits, the 32-lane derivative
kind = "block"
kit = "asap7"

# Planned cells at twice the derivative's own estimate of 62,000 (61,839 logic cells at the
# first synthesis at 32 lanes), because synthesis settings alone move the count by half.
cells = 124000

[limits]
ir_drop_pct = 2.0

# routing layers
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for IR drop
[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64 = 2.5
fakeram7_256x32 = 1.5
fakeram7_128x64 = 1.5
fakeregfile_64x64 = 1.5

# The 70 ps clock transition limit is set in the SDC, since this bound covers data nets.
[timing]
max_slew_ns = 0.150

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# scan shift clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# south edge, query and result streams
[[timing.port]]
name = "qry_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

# south edge, tap requests and feature responses
[[timing.port]]
name = "tap_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "feat_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# west edge, AXI4-Lite on cfg_clk
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The derivative has 32 MAC lanes, and one head takes at most 20,500 cycles at them.
[[goal]]
figure = "bench_lanes"
min = 32
max = 32

[[goal]]
figure = "bench_head_cycles"
max = 20500
