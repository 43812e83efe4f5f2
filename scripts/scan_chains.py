#!/usr/bin/env python3
"""Scan chains of a netlist against the stitching report"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--report", required=True, help="scan_chains.txt of the flow")
parser.add_argument("--plusargs", required=True, help="file for the simulation's chain lengths")
args = parser.parse_args()

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_")


def fail(message):
    print(f"scan_chains: FAIL: {message}")
    sys.exit(1)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Read the stitching report: index, clock, length, first and last flop
expected = {}
try:
    report_lines = open(args.report).read().splitlines()
    netlist_lines = open(args.netlist).read().splitlines(keepends=True)
except OSError as error:
    fail(str(error))
for number, line in enumerate(report_lines, 1):
    if not line.strip():
        continue
    fields = line.split()
    if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
        fail(f"{args.report} line {number} cannot be read: {line.rstrip()}")
    index, clock, length, first, last = fields
    expected[int(index)] = (clock, int(length), plain(first.replace("\\", "")), plain(last.replace("\\", "")))
if sorted(expected) != list(range(16)):
    fail(f"{args.report} lists chains {sorted(expected)}, not 0 to 15")
print(f"scan_chains: {len(expected)} chains in {args.report}")

# Read cells, pins and port assignments
loads = {}
cells = {}
assigned = {}
statement = []
in_module = False
for line in netlist_lines:
    if line.startswith("module "):
        in_module = True
    if not in_module:
        continue
    statement.append(line)
    if not line.rstrip().endswith(";"):
        continue
    text = " ".join(statement)
    statement = []
    match = re.match(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;\s*$", text)
    if match:
        assigned.setdefault(plain(match.group(2)), []).append(plain(match.group(1)))
        continue
    match = re.match(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*)\);\s*$", text, re.S)
    if not match:
        continue
    master, name, body = match.groups()
    name = plain(name)
    pins = {}
    for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", body):
        pins[pin] = plain(net)
    cells[name] = (master, pins)
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name, pin))
if not cells:
    fail(f"no cells read from {args.netlist}")
print(f"scan_chains: {len(cells)} cells read from {args.netlist}")


# Follow a net through buffers and inverters
def reached(net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inversions))
        for alias in assigned.get(net, []):
            pending.append((alias, inversions))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversions))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], inversions + (1 if INVERTER.match(master) else 0)))
    return found


# Trace every chain from its scan input
lengths = {}
problems = []
for index in range(16):
    clock, length, first, last = expected[index]
    stages = []
    inversions = 0
    net = f"scan_in[{index}]"
    while True:
        found = reached(net)
        if len(found) != 1:
            targets = ", ".join(target for _, target, _ in found) or "nothing"
            problems.append(f"chain {index} after {len(stages)} stages reaches {targets}")
            break
        kind, target, inverted = found[0]
        inversions += inverted
        if kind == "port":
            if target != f"scan_out[{index}]":
                problems.append(f"chain {index} ends on {target}")
            break
        if target in stages:
            problems.append(f"chain {index} loops at {target}")
            break
        stages.append(target)
        inversions += 1
        net = cells[target][1].get("QN")
        if net is None:
            problems.append(f"chain {index}: {target} has no QN net")
            break
    lengths[index] = len(stages)
    verdict = "pass"
    if len(stages) != length:
        verdict = "FAIL"
        problems.append(f"chain {index} has {len(stages)} stages, the stitching report {length}")
    elif stages[0] != first or stages[-1] != last:
        verdict = "FAIL"
        problems.append(f"chain {index} runs from {stages[0]} to {stages[-1]}, the stitching report from {first} to {last}")
    elif inversions % 2 != length % 2:
        verdict = "FAIL"
        problems.append(f"chain {index} inverts {inversions} times over {length} stages")
    print(f"scan_chains: chain {index:2d}  {clock:8s}  {len(stages):4d} stages  {inversions:4d} inversions  {verdict}")

# Pass the lengths to the simulation
with open(args.plusargs, "w") as out:
    for index in range(16):
        out.write(f"+chain{index}={expected[index][1]}\n")

if problems:
    for problem in problems:
        print(f"scan_chains: {problem}")
    fail(f"{len(problems)} chain faults")
print("scan_chains: PASS")
