include = "signoff/cva.limits.toml"
design = "$src/design_root.json"

# cfg_clk is core_clk divided by 2 outside the block, with rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

# The second patched copy, the ECO's layout and release 2.0's, which it starts from.
# A run on other folders takes -D src=FOLDER, -D layout=FOLDER and -D release=FOLDER.
[vars]
src = "build/rel201/src"
layout = "build/rel201/flow/results/asap7/cva/base"
release = "build/rel2/flow/results/asap7/cva/base"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The ECO rewires release 2.0's spare cells and routes only the nets that it changes.
[frozen]
start = "$release/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_g16_sdfhx1_0"]
reason = "release 2.0's base layers are taped out, so the change is made in metal from its spare cells and the supply layers keep their shapes; M1 is not held, because the V1 vias that reach the spare pins put their bottom shapes on M1; spare_g16_sdfhx1_0 is the spare flop that holds STOP_ON_ERR and is a new sink of the cfg_clk tree on clknet_leaf_14_cfg_clk"

[[mode]]
name = "func"
sdc = ["constraints/cva_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cva_shift.sdc"]

# macros with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# The kit ships only an empty stub of this macro.
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# The kit's model of this register file has other ports than its LEF and Liberty.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# scan chains are stitched after the first global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Registers are whole words, so the byte offset within a word is not decoded.
[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "the registers are 32-bit words and the byte lanes come from axil_wstrb, so address bits 1:0 select nothing"

# Each reset port is synchronized on its own clock.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_core_reset_sync.stage1_n", "u_cfg_reset_sync.stage1_n"]
modes = ["func"]
reason = "each reset port is asserted and released through two flops on its own clock"

# The raw resets also force the port handshakes low at once, and the logic behind
# each port takes the forced handshake, so that no transfer is taken that the other
# end did not see.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "the forced handshakes reach only flops that the synchronized reset clears two cycles later, or data flops that are loaded again before use; a transfer in the cycle where the reset asserts may or may not be taken, and the interface document says so"

# Scan ports in shift mode: a tester interface on each chain's shift clock, at the
# budget of the integration notes (Test)
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# The ECO's own count of its change bounds what the layout may differ by, as its
# report eco_changes.txt gives it on release 2.0's final DEF: no cell added, removed,
# resized or moved, and 39 nets added or routed again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 39
