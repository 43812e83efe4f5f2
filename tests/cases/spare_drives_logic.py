#!/usr/bin/env python3
"""Bad input for scripts/drop_spares.py: one spare inverter's open output joined to
the net on the first input pin A of a logic cell, as a careless metal fix would"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
logic = re.search(r"^\s*\S+\s+(?!spare_)\S+\s*\(.*?\.A\(([^()]+)\)", text, re.M | re.S)
spare = re.search(r"(^\s*INVx1_ASAP7_75t_R\s+spare_\S+\s*\(\.A\([^()]+\))\);", text, re.M)
if not logic or not spare:
    sys.exit("spare_drives_logic: no logic input pin A or no spare inverter found")
text = text[:spare.start()] + spare.group(1) + f",\n    .Y({logic.group(1).strip()}));" + text[spare.end():]
open(target, "w").write(text)
print(f"spare_drives_logic: a spare inverter now drives {logic.group(1).strip()}")
