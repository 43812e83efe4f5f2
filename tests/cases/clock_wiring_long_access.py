#!/usr/bin/env python3
"""Bad input for the clock wiring check: a 9.3 um M5 run from a trunk net's driver"""

import re
import sys

RUN_UM = 9.3

source, target = sys.argv[1], sys.argv[2]
with open(source) as text:
    body = text.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", body).group(1))

# Take the first routed trunk net of the tree and its driving cell's place
match = re.search(r"^    - (clknet_\S+) \( (\S+) Y \)[^;]*?\+ USE CLOCK \+ NONDEFAULTRULE grade_clock_trunk\s+\+ ROUTED ",
                  body, re.M)
if not match:
    sys.exit("clock_wiring_long_access: no routed trunk net in the DEF")
net, driver = match.groups()
place = re.search(rf"^    - {re.escape(driver)} \S+ .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", body, re.M)
if not place:
    sys.exit(f"clock_wiring_long_access: {driver} is not placed")
x, y = int(place.group(1)), int(place.group(2))

# Add the run as a new segment of that net
run = f"\n      NEW M5 ( {x} {y} ) ( {x + round(RUN_UM * units)} * )"
at = match.end()
body = body[:at] + body[at:].replace("\n", run + "\n", 1)
with open(target, "w") as text:
    text.write(body)
print(f"clock_wiring_long_access: {RUN_UM} um of M5 added to {net} from {driver} at ({x / units:.3f}, {y / units:.3f})")
