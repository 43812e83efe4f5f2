#!/usr/bin/env python3
"""Every free spare flop near the u_cfg registers used"""

# Each free SDFHx1 within the cover distance of a u_cfg register gets its QN fed back
# to its D, which makes it a used spare by its connections. The spare check must
# still pass on the result and say that SDFHx1 no longer covers u_cfg.

import sys

from net_edits import Layout

COVER = 30.0

source, target = sys.argv[1:3]
print(f"spare_flops_taken: reading {source}", flush=True)
layout = Layout(source)
free, _ = layout.free_and_used()
registers = [name for name in layout.placed if name.startswith("u_cfg.") and layout.placed[name][1]]
flops = sorted(name for name in free if layout.master(name).startswith("SDFHx1")
               and any(layout.distance(name, register) <= COVER for register in registers))
if not flops:
    sys.exit(f"spare_flops_taken: no free spare flop within {COVER:g} um of u_cfg in {source}")
for flop in flops:
    layout.connect(flop, "D", f"{flop}_qn")
    layout.connect(flop, "QN", f"{flop}_qn")
layout.write(target)
print(f"spare_flops_taken: {len(flops)} spare flops used, {' '.join(flops)}; wrote {target}")
