# Oropendola-CVA limits
kind = "block"
kit = "asap7"

# Ceiling at twice the planned 50,000 instances, because synthesis settings alone move the count by half.
cells = 100000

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

# Cycles of one head, scaled to 32 lanes, because the score and sum passes scale inversely with the lane count.
[[goal]]
figure = "head_cycles_at_32_lanes"
value = "bench_head_cycles - 524288 / bench_lanes + 16384"
max = 20500

# Outline at the RTL freeze: a 2:1 die whose core the synthesized cells, counted with
# their scan flops, and the 16 macros fill to 52% (48,776.5 um2 with a 2.16 um margin).
[[goal]]
figure = "die_area_um2"
min = 48500
max = 49000
