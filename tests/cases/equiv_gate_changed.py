#!/usr/bin/env python3
"""Turn the buffer in front of one output port into an inverter"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--port", default="res_tdata[0]")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.netlist).read()

# Find the cell whose output drives the port
net = re.escape(args.port) if "[" not in args.port else r"(?:\\" + re.escape(args.port) + r" |" + re.escape(args.port) + r")"
pattern = re.compile(r"^(\s*)(BUFx(\d+)f?_ASAP7_75t_[RLS]+)(\s+\S+\s*\((?:(?!;).)*?\.Y\(\s*" + net + r"\s*\)(?:(?!;).)*;)",
                     re.M | re.S)
match = pattern.search(text)
if not match:
    sys.exit(f"equiv_gate_changed: no buffer drives {args.port} in {args.netlist}")

# Swap its master for the inverter of the same drive
inverter = f"INVx{match.group(3)}_ASAP7_75t_{match.group(2).rsplit('_', 1)[1]}"
text = text[:match.start(2)] + inverter + text[match.end(2):]
open(args.output, "w").write(text)
print(f"equiv_gate_changed: {match.group(2)} driving {args.port} is now {inverter}")
