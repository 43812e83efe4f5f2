#!/usr/bin/env python3
"""Open one rerouted net of a final ECO DEF at a pin"""

import re
import sys

source, nets_file, target = sys.argv[1:4]
with open(nets_file) as text:
    listed = [line.strip() for line in text if line.strip()]
with open(source) as text:
    lines = text.read().splitlines(keepends=True)
start = next(index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))

# Take out the last V1 via of the first listed net that has one
for index in range(start + 1, len(lines)):
    words = lines[index].split()
    if lines[index].startswith("    - ") and words[1] in listed:
        net = words[1]
        end = index
        while not lines[end].rstrip().endswith(";"):
            end += 1
        vias = [number for number in range(index, end + 1) if re.search(r"\sNEW M1 \( \d+ \d+ \) VIA12", lines[number])]
        if not vias:
            continue
        number = vias[-1]
        removed = lines[number].strip()
        if number == end:
            del lines[number]
            lines[number - 1] = lines[number - 1].rstrip() + " ;\n"
        else:
            del lines[number]
        with open(target, "w") as text:
            text.writelines(lines)
        print(f"eco_route_open: took '{removed.rstrip(' ;')}' out of {net}, wrote {target}")
        sys.exit(0)

print(f"eco_route_open: no listed net with a V1 via in {source}")
sys.exit(1)
