#!/usr/bin/env python3
"""Take one spare input off its tie net"""

import re
import sys

TIE = re.compile(r"^spare_g\d+_tie_?\d+$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \) ?")

source, target = sys.argv[1:3]
with open(source) as text:
    lines = text.read().splitlines(keepends=True)
start = next(index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))

# Find the first net with a spare tie cell among its connections
index = start + 1
while not lines[index].startswith("END NETS"):
    if not lines[index].lstrip().startswith("- "):
        index += 1
        continue
    net = lines[index].split()[1]
    last = index
    while " + " not in lines[last] and not lines[last].rstrip().endswith(";") \
            and lines[last + 1].lstrip().startswith("("):
        last += 1
    found = [match for line in lines[index:last + 1] for match in CONNECTION.findall(line.partition(" + ")[0])]
    loads = [(name, pin) for name, pin in found if name.startswith("spare_") and not TIE.match(name)]
    if not any(TIE.match(name) for name, _ in found) or not loads:
        index = last + 1
        continue

    # Drop its first spare input
    name, pin = loads[0]
    for number in range(index, last + 1):
        head, plus, tail = lines[number].partition(" + ")
        if f"( {name} {pin} )" in head:
            head = re.sub(rf"\( {re.escape(name)} {re.escape(pin)} \) ?", "", head, count=1)
            lines[number] = head + plus + tail
            break
    with open(target, "w") as text:
        text.writelines(lines)
    print(f"spare_input_open: took {name}/{pin} off {net}, wrote {target}")
    sys.exit(0)

print(f"spare_input_open: no tie net with a spare input in {source}")
sys.exit(1)
