#!/usr/bin/env python3
"""One fault of the free spares on an ECO layout"""

# The kind is input (a free spare input moved onto a logic net), output (a free
# spare output given a logic load) or tie (a tie net one input over its limit).

import re
import sys

from net_edits import Layout

TIE_INPUTS = 33
LOGIC = re.compile(r"^(NAND|NOR|AND|OR|INV|BUF|AO|OA|XOR|XNOR)\w*_ASAP7_75t_")

kind, source, target = sys.argv[1:4]
if kind not in ("input", "output", "tie"):
    sys.exit(f"spare_fault: unknown kind {kind}")
print(f"spare_fault: reading {source}", flush=True)
layout = Layout(source)
free, used = layout.free_and_used()


def tie_nets(group):
    return sorted(net for (name, pin), net in layout.net_of.items()
                  if name.startswith(f"{group}_tie") and pin in layout.cells[layout.master(name)]["outputs"])


def nearest_logic(spare, pin):
    """The nearest logic gate with the pin connected, away from the spares."""
    found = [name for name, (master, place) in layout.placed.items()
             if place and LOGIC.match(master) and not name.startswith("spare_") and (name, pin) in layout.net_of]
    return min(found, key=lambda name: (layout.distance(name, spare), name))


# Work in the first group whose spares are all free
groups = sorted({re.match(r"^(spare_g\d+)_", name).group(1) for name in free})
group = next((group for group in groups if not any(name.startswith(f"{group}_") for name in used)), None)
if group is None:
    sys.exit(f"spare_fault: every group of {source} has a used spare")
members = sorted(name for name in free if name.startswith(f"{group}_"))

if kind == "input":
    spare = next(name for name in members if layout.master(name).startswith("NAND2"))
    logic = nearest_logic(spare, "Y")
    net = layout.net_of[(logic, "Y")]
    layout.connect(spare, "A", net)
    print(f"spare_fault: {spare}/A moved onto {net}, the output of {logic}")

elif kind == "output":
    spare = next(name for name in members if layout.master(name).startswith("BUFx2"))
    logic = nearest_logic(spare, "A")
    layout.connect(logic, "A", f"{spare}_y")
    layout.connect(spare, "Y", f"{spare}_y")
    print(f"spare_fault: {spare}/Y now drives {logic}/A on {spare}_y")

else:
    small, large = sorted(tie_nets(group), key=lambda net: (len(layout.pins(net)), net))
    moved = TIE_INPUTS + 2 - len(layout.pins(large))
    inputs = [(name, pin) for name, pin in layout.pins(small) if not name.startswith(f"{group}_tie")]
    if moved < 1 or moved > len(inputs):
        sys.exit(f"spare_fault: {small} and {large} cannot make a tie net of {TIE_INPUTS + 1} inputs")
    for name, pin in inputs[:moved]:
        layout.connect(name, pin, large)
    print(f"spare_fault: {moved} inputs moved from {small} to {large}, which ties {len(layout.pins(large)) - 1}")

layout.write(target)
print(f"spare_fault: wrote {target}")
