include = "signoff/cva.limits.toml"
design = "$src/design_root.json"

# cfg_clk is core_clk divided by 2 outside the block, with rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

# The patched copy, the ECO's layout and the release it starts from. A run on other
# folders takes -D src=FOLDER, -D layout=FOLDER and -D release=FOLDER.
[vars]
src = "build/eco/src"
layout = "build/eco/flow/results/asap7/cva/base"
release = "build/flow/results/asap7/cva/base"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The ECO edits the release's routed database. New cells (eco_*) count as no change
# of placement. The gates that the old cones leave without loads are removed, and
# the new flop is a new sink of the cfg_clk tree. The removed cells are copied from
# the list in the ECO's report eco_changes.txt of its run on the routed database of
# release 1.0.1 (commit 91cf956).
[frozen]
start = "$release/5_route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = [
    "u_cfg.level_error$_DFFE_PP_", "_082563_", "_087042_", "_091524_", "_092539_", "_096414_", "_096421_",
    "_096422_", "_096444_", "_096445_", "_096447_", "_096448_", "_098724_", "_098725_", "_098746_", "_098771_",
    "_100647_", "_100648_", "_100649_", "_100652_", "_100656_", "_100657_", "_100658_", "_100659_", "_100660_",
    "_100677_", "_100678_", "_100679_", "_100680_", "_100681_", "_100682_", "_100710_", "_100712_", "_100713_",
    "_100718_", "_100720_", "_100722_", "_100723_", "_100724_", "_100725_", "_100726_", "_100727_", "_100728_",
    "_100729_", "_100730_", "_100731_", "_100735_", "_100737_", "_100738_", "_100739_", "_102764_", "_102767_",
    "_102768_", "_102769_", "_102770_", "_102771_", "_102772_", "_102773_", "_102774_", "_102780_", "_102785_",
    "_102789_", "_102790_", "_102793_", "_102794_", "_102795_", "_102796_", "_102799_", "_102800_", "_102801_",
    "_102802_", "_102809_", "_102810_", "_102811_", "_102812_", "_102813_", "_102814_", "_102815_", "_102816_",
    "_102817_", "_102818_", "_102819_", "_102822_", "_102823_", "_102824_", "_102825_", "_102826_", "_102827_",
    "_102828_", "_102829_", "_102830_", "_102877_", "_102878_", "_102879_", "_102880_", "_102881_", "_102882_",
    "_102883_", "_102884_", "_102885_", "_102889_", "_103153_", "_103154_", "_103198_", "_103199_", "_103200_",
    "load_slew26421", "rebuffer13979", "rebuffer28778", "rebuffer28779", "rebuffer28780", "rebuffer30101",
    "rebuffer30102", "rebuffer30103", "rebuffer7603", "rebuffer7605", "rebuffer7647",
]
reason = "u_cfg.level_error is the new LEVEL_ERR flop of STATUS, clocked from the nearest cfg_clk leaf buffer; the other cells are the gates of the changed cones of the level, response and read data registers, and their repair buffers, that drive nothing after the patch"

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

# scan chains are stitched after the first global placement, and the ECO adds its
# flop to the cfg_clk chain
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
# report eco_changes.txt gives it for release 1.0.1's database: 329 cells added
# (the new cones, the new flop, 62 buffers for slew and load and 2 hold buffers),
# none of the release's resized or moved, and 852 nets added, removed or routed
# again, the neighbours that the router moved aside included.
[[goal]]
figure = "cells_added"
max = 329

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 852
