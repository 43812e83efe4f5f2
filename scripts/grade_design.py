#!/usr/bin/env python3
"""Design description of a speed grade, written from the copy's description

Reads the copy's design_root.json and the grade's period file (Tcl lines that set
::cva_core_period and ::cva_cfg_period, in ps), and writes the same description with
both clocks' period and target at the grade's periods, in ns, and the grade's layout
settings and functional constraints. Sign-off runs the
bench at the first clock's period, so the workload then runs at the grade's clock.
"""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", required=True, help="the copy's design_root.json")
parser.add_argument("--periods", required=True, help="the grade's period file")
parser.add_argument("--flow-config", required=True, help="the grade's layout settings")
parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
parser.add_argument("--out", required=True, help="the grade's design file")
args = parser.parse_args()

periods = {}
with open(args.periods) as text:
    for line in text:
        match = re.match(r"^\s*set\s+::cva_(core|cfg)_period\s+(\d+(?:\.\d+)?)\s*$", line)
        if match:
            periods[f"{match.group(1)}_clk"] = float(match.group(2)) / 1000.0
if set(periods) != {"core_clk", "cfg_clk"}:
    sys.exit(f"grade_design: FAIL: {args.periods} sets {sorted(periods)}, not both clocks' periods")

with open(args.design) as text:
    design = json.load(text)
ports = [clock["port"] for clock in design.get("clocks", [])]
if sorted(ports) != sorted(periods):
    sys.exit(f"grade_design: FAIL: {args.design} has clocks {ports}, the grade {sorted(periods)}")
for clock in design["clocks"]:
    clock["period_ns"] = clock["target_ns"] = round(periods[clock["port"]], 6)
design["flow"] = {"config": args.flow_config, "sdc": [args.sdc]}

with open(args.out, "w") as text:
    json.dump(design, text, indent=2)
    text.write("\n")
print(f"grade_design: {args.out} written from {args.design}: "
      + ", ".join(f"{c['port']} {c['period_ns']} ns" for c in design["clocks"]))
