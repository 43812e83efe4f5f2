#!/usr/bin/env python3
"""Split sign-off's power by instance into macros, registers, clock tree and other logic"""

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("instances", help="instances.tsv of sign-off's power check")
args = parser.parse_args()

# Sort each instance into a group by its cell and name
def group(name, cell):
    if cell.startswith("fake"):
        return "macros"
    if re.match(r"(SDF|DFF|DHL|DLL)", cell):
        return "registers"
    if cell.startswith("ICG") or name.startswith("clkbuf_"):
        return "clock tree"
    return "other logic"


totals = {name: 0.0 for name in ("macros", "registers", "clock tree", "other logic")}
leakage = 0.0
count = 0
with open(args.instances) as text:
    rows = csv.DictReader(text, delimiter="\t")
    needed = {"instance", "cell", "total_w", "leakage_w"}
    if not rows.fieldnames or not needed <= set(rows.fieldnames):
        sys.exit(f"power_split: FAIL: {args.instances} lacks the columns {sorted(needed)}")
    for row in rows:
        try:
            total = float(row["total_w"])
            leak = float(row["leakage_w"])
        except ValueError:
            sys.exit(f"power_split: FAIL: unreadable figures for {row['instance']}")
        totals[group(row["instance"], row["cell"])] += total
        leakage += leak
        count += 1
if not count:
    sys.exit(f"power_split: FAIL: no instances in {args.instances}")

print(f"power_split: {count} instances, total {sum(totals.values()) * 1e3:.2f} mW")
for name, value in totals.items():
    print(f"power_split: {name:12s} {value * 1e3:7.2f} mW")
print(f"power_split: leakage, included above {leakage * 1e3:7.2f} mW")
