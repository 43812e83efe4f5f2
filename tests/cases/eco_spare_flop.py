#!/usr/bin/env python3
"""Spare flop used on release 2.0's final layout"""

# The spare flop is wired as release 2.0.1 wires its new register, with its clock
# from the nearest leaf net of the CTRL register's clock and one more stage on the
# cfg_clk chain. The gates around it only stand in for the change's logic, which the
# equivalence check judges and the spare, chain and clock checks do not.

import argparse
import re
import sys

from net_edits import Layout, edit_netlist

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True, help="release 2.0's final DEF")
parser.add_argument("--netlist", required=True, help="release 2.0's final netlist")
parser.add_argument("--chains", required=True, help="release 2.0's scan_chains.txt")
parser.add_argument("--out", required=True, help="folder for 6_final.def, 6_final.v and scan_chains.txt")
args = parser.parse_args()

TREE = re.compile(r"^(BUF|INV|CKINV|HB)")
REGISTER = re.compile(r"^(SDFH|DFF)")


def fail(message):
    print(f"eco_spare_flop: {message}")
    sys.exit(1)


print(f"eco_spare_flop: reading {args.def_file}", flush=True)
layout = Layout(args.def_file)
free, _ = layout.free_and_used()


def clock_root(net):
    """The clock gate or port above a clock net."""
    while net:
        source = layout.driver(net)
        if source is None or source[0] == "PIN":
            return source
        if not TREE.match(layout.master(source[0])):
            return source[0]
        net = layout.net_of.get((source[0], "A"))
    return None


def nearest_free(prefix, target):
    found = [name for name in free if layout.master(name).startswith(prefix)]
    if not found:
        fail(f"no free {prefix} spare left")
    return min(found, key=lambda name: (layout.distance(name, target), name))


# Find the CTRL register and its next-state gate
ctrl = [name for name in layout.placed if re.match(r"^u_cfg\.ctrl_enable\$", name)]
if len(ctrl) != 1:
    fail(f"{len(ctrl)} CTRL.ENABLE registers found")
ctrl = ctrl[0]
ctrl_d = layout.net_of.get((ctrl, "D"))
gate = layout.driver(ctrl_d) if ctrl_d else None
if not gate or gate[0] == "PIN":
    fail(f"no gate drives D of {ctrl}")
gate = gate[0]
gate_inputs = sorted(pin for pin, info in layout.cells[layout.master(gate)]["pins"].items()
                     if info["direction"] == "INPUT" and (gate, pin) in layout.net_of)
if not gate_inputs:
    fail(f"{gate} has no connected input")
gate_pin = gate_inputs[0]
gate_net = layout.net_of[(gate, gate_pin)]

# Take the spares nearest the CTRL register
flop = nearest_free("SDFHx1", ctrl)
nor2 = nearest_free("NOR2x1", flop)
inverter = nearest_free("INVx1", flop)
nand2 = nearest_free("NAND2x1", flop)
print(f"eco_spare_flop: {ctrl} at {layout.distance(flop, ctrl):.2f} um from {flop}; gates {nor2} {inverter} {nand2}")

# Find the nearest leaf net of the CTRL register's clock
root = clock_root(layout.net_of.get((ctrl, "CLK")))
leaves = {layout.net_of[(name, "CLK")] for name, (master, _) in layout.placed.items()
          if REGISTER.match(master) and (name, "CLK") in layout.net_of and name not in free}
leaves = [net for net in leaves if layout.driver(net) and layout.driver(net)[0] != "PIN" and clock_root(net) == root]
if not leaves:
    fail(f"no leaf net of the clock of {ctrl}")
leaf = min(leaves, key=lambda net: (layout.distance(layout.driver(net)[0], flop), net))
source = f"port {root[1]}" if isinstance(root, tuple) else root
print(f"eco_spare_flop: clock of {ctrl} from {source}, {len(leaves)} leaf nets, nearest {leaf}")

# Find the nearest cfg_clk flop on a chain, whose scan input the spare flop takes over
cfg_flops = [name for name, (master, _) in layout.placed.items()
             if master.startswith("SDFH") and name not in free and not name.startswith("spare_")
             and (name, "SI") in layout.net_of and clock_root(layout.net_of.get((name, "CLK"))) == root]
if not cfg_flops:
    fail(f"no flop on the clock of {ctrl}")
successor = min(cfg_flops, key=lambda name: (layout.distance(name, flop), name))
chain_net = layout.net_of[(successor, "SI")]
print(f"eco_spare_flop: stitched ahead of {successor}, {layout.distance(successor, flop):.2f} um away, on {chain_net}")

# Wire the spares
scan_enable = layout.net_of.get((ctrl, "SE"))
ctrl_qn = layout.net_of.get((ctrl, "QN"))
if not scan_enable or not ctrl_qn:
    fail(f"{ctrl} has no SE or QN net")
layout.connect(nor2, "A", gate_net)
layout.connect(nor2, "B", ctrl_qn)
layout.connect(nor2, "Y", "eco_spare_d")
layout.connect(flop, "D", "eco_spare_d")
layout.connect(flop, "CLK", leaf)
layout.connect(flop, "SE", scan_enable)
layout.connect(flop, "SI", chain_net)
layout.connect(successor, "SI", "eco_spare_qn")
layout.connect(flop, "QN", "eco_spare_qn")
layout.connect(inverter, "A", "eco_spare_qn")
layout.connect(inverter, "Y", "eco_spare_q")
layout.connect(nand2, "A", "eco_spare_q")
layout.connect(nand2, "B", gate_net)
layout.connect(nand2, "Y", "eco_spare_n")
layout.connect(gate, gate_pin, "eco_spare_n")

# Write the layout, the netlist and the grown chain
out_def = f"{args.out}/6_final.def"
layout.write(out_def)
edit_netlist(args.netlist, f"{args.out}/6_final.v", layout.moves, layout.added)
report = []
grown = 0
for line in open(args.chains).read().splitlines():
    fields = line.split()
    if len(fields) == 5 and fields[1] == "cfg_clk":
        if fields[3].replace("\\", "") == successor.replace("\\", ""):
            fields[3] = flop
        line = f"{int(fields[0]):2d} {fields[1]:<8} {int(fields[2]) + 1:5d} {fields[3]} {fields[4]}"
        grown += 1
    report.append(line)
if grown != 1:
    fail(f"{grown} cfg_clk chains in {args.chains}")
open(f"{args.out}/scan_chains.txt", "w").write("\n".join(report) + "\n")
print(f"eco_spare_flop: {len(layout.moves)} pin moves, {len(layout.added)} new nets; wrote {out_def}, "
      f"{args.out}/6_final.v and {args.out}/scan_chains.txt")
