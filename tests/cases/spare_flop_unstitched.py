#!/usr/bin/env python3
"""Used spare flop taken off its scan chain"""

# The flop keeps its D, clock, scan enable and loads. Its successor on the chain
# goes back onto the net that fed the flop's scan input, and that input goes back
# onto its group's tie net, as if the stitch had been left out of the ECO.

import re
import sys

from net_edits import Layout

source, target = sys.argv[1:3]
print(f"spare_flop_unstitched: reading {source}", flush=True)
layout = Layout(source)
_, used = layout.free_and_used()
flops = sorted(name for name in used if layout.master(name).startswith("SDFH"))
if not flops:
    sys.exit(f"spare_flop_unstitched: no used spare flop in {source}")

# Find the flop on a chain and the flop after it
for flop in flops:
    chain_net = layout.net_of.get((flop, "SI"))
    output = layout.net_of.get((flop, "QN"))
    successors = [name for name, pin in layout.pins(output) if pin == "SI"] if output else []
    if chain_net and len(successors) == 1:
        break
else:
    sys.exit(f"spare_flop_unstitched: no used spare flop of {source} feeds one scan input")
successor = successors[0]

# Tie its scan input as a free spare's
group = re.match(r"^(spare_g\d+)_", flop).group(1)
ties = sorted(net for (name, pin), net in layout.net_of.items()
              if name.startswith(f"{group}_tie") and pin in layout.cells[layout.master(name)]["outputs"])
if not ties:
    sys.exit(f"spare_flop_unstitched: no tie net in group {group}")
layout.connect(successor, "SI", chain_net)
layout.connect(flop, "SI", ties[0])
layout.write(target)
print(f"spare_flop_unstitched: {flop} off its chain, {successor}/SI back on {chain_net}, "
      f"{flop}/SI on {ties[0]}; wrote {target}")
