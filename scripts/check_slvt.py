#!/usr/bin/env python3
"""SLVT share of a placed or routed design"""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--limit-pct", type=float, default=32.0)
args = parser.parse_args()

# Taps, fill and decap cells carry no logic and stand in no netlist, so they are
# left out, as are the macros. The share is then over the same cells as the
# synthesis report's.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")


def fail(message):
    print(f"check_slvt: FAIL: {message}")
    sys.exit(1)


# Read the components
print(f"check_slvt: reading {args.def_file}")
declared = None
components = {}
try:
    with open(args.def_file) as design:
        section = False
        for number, line in enumerate(design, 1):
            if line.startswith("COMPONENTS "):
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if not match:
                    fail(f"line {number} cannot be read: {line.rstrip()}")
                declared = int(match.group(1))
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                section = False
                break
            if section and line.lstrip().startswith("- "):
                fields = line.split()
                if len(fields) < 3:
                    fail(f"line {number} cannot be read: {line.rstrip()}")
                components[fields[1]] = fields[2]
except OSError as error:
    fail(str(error))
if declared is None:
    fail("no COMPONENTS section")
if len(components) != declared:
    fail(f"{len(components)} components read, the section declares {declared}")

# Sort them by threshold
counts = {"R": 0, "L": 0, "SL": 0}
physical = 0
macros = 0
for name, master in components.items():
    if PHYSICAL.match(master):
        physical += 1
        continue
    match = CELL.match(master)
    if match:
        counts[match.group(1)] += 1
    elif re.match(r"^fake(ram|regfile)", master):
        macros += 1
    else:
        fail(f"{name} has master {master}, of no known kind")
total = sum(counts.values())
if total == 0:
    fail("no standard cells")

# Judge the share
share = 100.0 * counts["SL"] / total
print(f"check_slvt: {declared} components, {physical} taps, fill and decap cells, {macros} macros")
print(f"check_slvt: {total} cells: RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}")
print(f"check_slvt: SLVT share {share:.2f} % (limit {args.limit_pct:g} %)")
if share > args.limit_pct:
    fail(f"SLVT share {share:.2f} % is over {args.limit_pct:g} %")
print("check_slvt: PASS")
