#!/usr/bin/env python3
"""Take the spare cells out of a flat netlist for the equivalence proof

A spare cell (its name begins with spare_) serves no present function: its inputs
are on tie nets and its outputs are open. The proof of the placed netlist would see
the spare flops as registers that the synthesized netlist lacks, so they are taken
out before it. This is sound only while no spare touches the logic, which is checked
here: every net on a spare's pins must connect to spares alone and be no port. Any
other net stops the script, and the proof is not run.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drop_ports import find_top  # noqa: E402

IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][\w$]*")


def nets_of(connections):
    """Net names in the connection list of one instance"""
    names = set()
    for expression in re.findall(r"\.\s*\\?[\w$\[\]]+\s*\((.*?)\)\s*(?:,|$)", connections, re.S):
        for name in IDENTIFIER.findall(re.sub(r"\[[^\]]*\]", "", expression)):
            names.add(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    found = find_top(text, args.top)
    if not found:
        sys.exit(f"drop_spares: FAIL module {args.top} not found in {args.netlist}")
    match, body_end = found
    if body_end < 0:
        sys.exit(f"drop_spares: FAIL no endmodule after module {args.top}")
    ports = set(IDENTIFIER.findall(match.group(1)))
    body = text[match.end():body_end]

    # Split the body into statements and sort the instances into spares and the rest
    statements = re.split(r"(?<=;)", body)
    instance = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;\s*$", re.S)
    spares = {}
    other_nets = set()
    kept = []
    for statement in statements:
        found = instance.match(statement)
        if found and found.group(1) not in ("input", "output", "inout", "wire", "assign", "module"):
            master, name, connections = found.groups()
            if name.startswith("spare_"):
                spares[name] = (master, nets_of(connections))
                continue
            other_nets |= nets_of(connections)
        elif statement.strip().startswith("assign"):
            other_nets |= set(IDENTIFIER.findall(re.sub(r"\[[^\]]*\]", "", statement)))
        kept.append(statement)
    if not spares:
        sys.exit(f"drop_spares: FAIL no instance named spare_* in {args.netlist}")

    # Every net on a spare must touch no other cell and no port
    touching = []
    for name, (master, nets) in sorted(spares.items()):
        for net in sorted(nets):
            if net in other_nets or net in ports:
                touching.append(f"{name} ({master}) on {net}")
    if touching:
        print(f"drop_spares: FAIL {len(touching)} spare pins share a net with the logic or a port:")
        for line in touching[:20]:
            print(f"  {line}")
        return 1

    masters = {}
    for master, _ in spares.values():
        masters[master] = masters.get(master, 0) + 1
    open(args.output, "w").write(text[:match.end()] + "".join(kept) + text[body_end:])
    print(f"drop_spares: {len(spares)} spare and tie cells taken out of {args.top}, none touching the logic: "
          + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
