#!/usr/bin/env python3
"""Spare gates rewired to logic nets on a routed DEF"""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from eco_splice import DefError, connections, read_def, split_net  # noqa: E402

TIE_NET = re.compile(r"^spare_g\d+_tie_\d+_net$")
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("start", help="routed DEF of the release")
parser.add_argument("out", help="DEF with the new connections and the changed nets without wiring")
parser.add_argument("nets", help="file that gets the changed nets, one a line")
parser.add_argument("--group", action="append", help="spare group to use, once for each group (default 25)")
parser.add_argument("--bad", metavar="DEF",
                    help="also write a copy of the output in which one net that is not listed has moved wiring")
args = parser.parse_args()
groups = args.group or ["25"]


def stop(text):
    print(f"eco_route_spares: {text}")
    sys.exit(1)


try:
    design = read_def(args.start)
except (DefError, OSError) as error:
    stop(error)
nets = design["sections"]["NETS"]["statements"]
places = {}
for name, body in design["sections"]["COMPONENTS"]["statements"].items():
    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", " ".join(body))
    if match:
        places[name] = (body[0].split()[2], int(match.group(1)), int(match.group(2)))
pin_net = {}
for name, body in nets.items():
    for inst, pin in connections(split_net(body)[0]):
        pin_net[(inst, pin)] = name

# Sort the routed nets into logic nets and leaf clock nets
logic = []
leaves = []
for name, body in nets.items():
    head, routing = split_net(body)
    pins = connections(head)
    if not routing or "NONDEFAULTRULE" in head:
        continue
    if any(inst == "PIN" or inst.startswith("spare_") or inst not in places for inst, _ in pins):
        continue
    if name.startswith("clknet_leaf_") and "USE CLOCK" in head:
        leaves.append((name, pins))
    elif "USE SIGNAL" in head and 2 <= len(pins) <= 6 and \
            not any(places[inst][0].startswith(("TIE", "ICG")) for inst, _ in pins):
        logic.append((name, pins))


def nearest(candidates, spare, count, taken):
    """The nets of the candidates that come nearest a spare cell, leaving out those taken"""
    x, y = places[spare][1:]
    ranked = sorted((min(abs(places[inst][1] - x) + abs(places[inst][2] - y) for inst, _ in pins), name)
                    for name, pins in candidates if name not in taken)
    if len(ranked) < count:
        stop(f"too few nets to rewire {spare} to")
    return [name for _, name in ranked[:count]]


# Chain a NAND2 and a NOR2 of each group on two logic nets into the group's scan
# flop, which joins the nearest leaf clock net. The NAND2 also takes over the load of a
# third logic net with one load, whose driver is then left alone on it.
heads = {name: split_net(body)[0] for name, body in nets.items()}
changed = []
for group in groups:
    prefix = f"spare_g{group}_"
    first, second, flop = prefix + "nand2x1_0", prefix + "nor2x1_0", prefix + "sdfhx1_0"
    for name in (first, second, flop):
        if name not in places:
            stop(f"{name} is not in {args.start}")
    for inst, pin in ((first, "A"), (first, "B"), (second, "A"), (second, "B"), (flop, "D"), (flop, "CLK")):
        if not TIE_NET.match(pin_net.get((inst, pin), "")):
            stop(f"{inst}/{pin} is not on a tie net")
    if (first, "Y") in pin_net or (second, "Y") in pin_net:
        stop(f"a spare output of group {group} is already in use")
    first_logic, second_logic = nearest(logic, first, 2, changed)
    single = [(name, pins) for name, pins in logic
              if len(pins) == 2 and sum(pin not in OUTPUTS for _, pin in pins) == 1]
    third_logic = nearest(single, first, 1, changed + [first_logic, second_logic])[0]
    load = next((inst, pin) for inst, pin in connections(heads[third_logic]) if pin not in OUTPUTS)
    leaf = nearest(leaves, flop, 1, [])[0]
    chain = f"eco_{prefix}chain"
    capture = f"eco_{prefix}capture"
    moves = [(first, "A", first_logic), (first, "B", second_logic), (first, "Y", chain),
             (second, "A", chain), (second, "B", first_logic), (second, "Y", capture),
             (flop, "D", capture), (flop, "CLK", leaf), (*load, chain)]
    for inst, pin, target in moves:
        old = pin_net.get((inst, pin))
        if old:
            heads[old] = re.sub(rf"\( {re.escape(inst)} {re.escape(pin)} \) ?", "", heads[old], count=1)
            changed.append(old)
        if target not in heads:
            heads[target] = f"    - {target} + USE SIGNAL"
        before, plus, after = heads[target].partition(" + ")
        heads[target] = f"{before.rstrip()} ( {inst} {pin} ) {plus.strip()}{after and ' ' + after}"
        changed.append(target)
    print(f"eco_route_spares: {first} and {second} on {first_logic} and {second_logic},"
          f" {flop} clocked by {leaf}, {load[0]}/{load[1]} moved from {third_logic} to {chain}")
changed = list(dict.fromkeys(changed))
routed = [name for name in changed if len(connections(heads[name])) > 1]

# Write the DEF with the changed nets unrouted, new nets at the end of the section
lines = design["lines"]
section = design["sections"]["NETS"]
out = lines[:section["start"]]
out.append(f"NETS {len(heads)} ;")
for name in list(nets) + [name for name in heads if name not in nets]:
    if name in changed:
        out.extend((heads[name] + " ;").split("\n"))
    else:
        out.extend(nets[name])
out.extend(lines[section["end"]:])
with open(args.out, "w") as text:
    text.write("\n".join(out) + "\n")
with open(args.nets, "w") as text:
    text.write("\n".join(routed) + "\n")
print(f"eco_route_spares: {len(changed)} changed nets, {len(routed)} of them to route in {args.nets}:"
      f" {' '.join(routed)}")
print(f"eco_route_spares: wrote {args.out}")

# Move one M2 segment of a net that is not listed by one track, for the splice
# check's failing run
if args.bad:
    segment = re.compile(r"NEW M2 \( (\d+) (\d+) \) \( (\d+) \* \)$")
    starts = {line.split()[1]: index for index, line in enumerate(out) if line.startswith("    - ")}
    for held, _ in logic:
        if held in changed:
            continue
        found = [index for index in range(starts[held], starts[held] + len(nets[held])) if segment.search(out[index])]
        if found:
            break
    else:
        stop("no held net with a plain M2 segment")
    out[found[0]] = segment.sub(lambda match: f"NEW M2 ( {match.group(1)} {int(match.group(2)) + 36} )"
                                f" ( {match.group(3)} * )", out[found[0]])
    with open(args.bad, "w") as text:
        text.write("\n".join(out) + "\n")
    print(f"eco_route_spares: moved an M2 segment of {held} up by 36 nm in {args.bad}")
