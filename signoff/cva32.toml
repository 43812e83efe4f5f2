include = "signoff/cva32.limits.toml"
design = "$src/design_root.json"

# cfg_clk is core_clk divided by 2 outside the block, with rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

# Release 4.0, the 32-lane derivative: release 2.0.1's function from the second
# patched copy with LANES = 32 (rel4/patches), laid out at the mission's 800 MHz
# targets in an outline of its own. A run on other folders takes -D src=FOLDER,
# -D layout=FOLDER and -D release=FOLDER.
[vars]
src = "build/rel4/src"
layout = "build/rel4/flow/results/asap7/cva/base"
# Release 2.0.1 is a metal-only ECO of release 2.0, so release 2.0's final DEF
# holds release 2.0.1's ports, pins, pin order and outline.
release = "build/rel2/flow/results/asap7/cva/base"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The NoC bridge takes the derivative's south pins in release 2.0.1's order, on a
# longer edge: the ports and their order are held, their places and the outline not.
[frozen]
start = "$release/6_final.def"
keep = ["ports", "pin_order"]
reason = "the SoC's NoC bridge meets the derivative's south pins in release 2.0.1's order; the die, the pin places along the longer edge and the abstract are new"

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

# Each reset port is synchronized on its own clock. Beyond the first stages the raw
# resets only hold the port handshake outputs low, through gates that drive the ports.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_core_reset_sync.stage1_n", "u_cfg_reset_sync.stage1_n"]
modes = ["func"]
reason = "each reset port is asserted and released through two flops on its own clock"

# Scan ports in shift mode: a tester interface on each chain's shift clock, at the
# budget of the integration notes (Test)
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

# Hand-made mutants of release 2.0.1's new logic as the repair leaves it, each a
# change of the RTL patch of release 2.0.1 or 2.0.3 that the bench must catch: the
# stream not gated early, the AXI write winning over the clear, a stop only while
# FRAME_ERR is 0, and a clear only on a CTRL write. Release 3.0's mutants do not
# build on the repaired copy, whose patch rewrites their lines or drops the write
# enable that they use, so these stand in tests/faults/2.0.3/. Each build
# remakes the derivative's copy, which applies the changed patch.
[[fault]]
patch = "tests/faults/2.0.3/stop_not_gated.patch"
build = "make rel4-src"
fails = "bench"

[[fault]]
patch = "tests/faults/2.0.3/write_wins_clear.patch"
build = "make rel4-src"
fails = "bench"

[[fault]]
patch = "tests/faults/2.0.3/stop_without_frame_err.patch"
build = "make rel4-src"
fails = "bench"

[[fault]]
patch = "tests/faults/2.0.3/clear_on_write_only.patch"
build = "make rel4-src"
fails = "bench"
