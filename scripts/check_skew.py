#!/usr/bin/env python3
"""Core skew of the routed design from the clock report"""

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--report", required=True, help="clock_report.txt of the routed design")
parser.add_argument("--routed", required=True, help="the routed database that the report must be newer than")
parser.add_argument("--limit-ps", type=float, default=80.0)
args = parser.parse_args()

HEADER = "register clock arrival by corner"
CLOCKS = ("core_clk", "cfg_clk")
CORNERS = ("slow", "fast")


def fail(message):
    print(f"check_skew: FAIL: {message}")
    sys.exit(1)


# Refuse a report older than the routed design
try:
    if os.path.getmtime(args.report) < os.path.getmtime(args.routed):
        fail(f"{args.report} is older than {args.routed}")
    lines = open(args.report).read().splitlines()
except OSError as error:
    fail(str(error))
print(f"check_skew: reading {args.report}")

# Read the arrival rows: clock, corner, registers, least, mean, most, spread
starts = [number for number, line in enumerate(lines) if line.startswith(HEADER)]
if len(starts) != 1:
    fail(f"{len(starts)} sections headed '{HEADER}'")
arrival = {}
for line in lines[starts[0] + 1:]:
    if not line.strip():
        break
    match = re.fullmatch(r"\s*(\w+)\s+(\w+)\s+(\d+)" + r"\s+(-?\d+(?:\.\d+)?)" * 4 + r"\s*", line)
    if not match:
        fail(f"cannot read the row '{line}'")
    clock, corner = match.group(1), match.group(2)
    registers = int(match.group(3))
    least, mean, most, spread = (float(value) for value in match.group(4, 5, 6, 7))
    if registers == 0 or abs(most - least - spread) > 0.15:
        fail(f"inconsistent row '{line}'")
    arrival[(clock, corner)] = (registers, least, mean, most)
missing = [f"{clock} {corner}" for clock in CLOCKS for corner in CORNERS if (clock, corner) not in arrival]
if missing:
    fail(f"no row for {', '.join(missing)}")

# The registers of both clocks count as one population, because paths cross
# between them. The offset is that of the cfg_clk registers' mean arrival
# against the core_clk registers' mean.
print(f"check_skew: limit {args.limit_ps:g} ps")
print("check_skew: corner  registers  least (ps)  most (ps)  spread (ps)  cfg_clk offset (ps)")
faults = []
for corner in CORNERS:
    rows = [arrival[(clock, corner)] for clock in CLOCKS]
    registers = sum(row[0] for row in rows)
    least = min(row[1] for row in rows)
    most = max(row[3] for row in rows)
    spread = most - least
    offset = arrival[("cfg_clk", corner)][2] - arrival[("core_clk", corner)][2]
    print(f"check_skew: {corner:6s}  {registers:9d}  {least:10.1f}  {most:9.1f}  {spread:11.1f}  {offset:19.1f}")
    if spread > args.limit_ps:
        faults.append(f"spread {spread:.1f} ps at {corner}")
    if abs(offset) > args.limit_ps:
        faults.append(f"cfg_clk offset {offset:.1f} ps at {corner}")

if faults:
    fail(f"over {args.limit_ps:g} ps: {', '.join(faults)}")
print("check_skew: PASS")
