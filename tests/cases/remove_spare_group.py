#!/usr/bin/env python3
"""Remove one spare group from a DEF"""

import argparse
import re
import sys

SPARE = re.compile(r"^spare_g(\d+)_")


def statements(lines, start, end):
    """Index ranges of the statements between two lines, each up to its semicolon."""
    found, first = [], None
    for index in range(start, end):
        if first is None:
            if not lines[index].strip():
                continue
            first = index
        if lines[index].rstrip().endswith(";"):
            found.append((first, index + 1))
            first = None
    if first is not None:
        raise ValueError(f"line {first + 1}: a statement does not end before its section does")
    return found


def section(lines, name):
    """Header line and end line of a section."""
    header = next(index for index, line in enumerate(lines) if re.match(rf"^{name} \d+ ;", line))
    end = next(index for index in range(header, len(lines)) if lines[index].startswith(f"END {name}"))
    return header, end


def centres(lines):
    """Mean place of each spare group."""
    header, end = section(lines, "COMPONENTS")
    places = {}
    for first, last in statements(lines, header + 1, end):
        text = " ".join(lines[first:last])
        match = re.match(r"\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if match and SPARE.match(match.group(1)):
            group = int(SPARE.match(match.group(1)).group(1))
            places.setdefault(group, []).append((int(match.group(2)), int(match.group(3))))
    return {group: (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
            for group, spots in places.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="DEF to read")
    parser.add_argument("target", help="DEF to write")
    parser.add_argument("group", help="group number, or southwest for the group nearest the origin")
    args = parser.parse_args()

    with open(args.source) as text:
        lines = text.read().splitlines(keepends=True)

    # Choose the group
    if args.group == "southwest":
        places = centres(lines)
        if not places:
            print(f"remove_spare_group: no spare groups in {args.source}")
            return 1
        group = min(places, key=lambda number: places[number][0] + places[number][1])
        print(f"remove_spare_group: group {group} lies nearest the origin, at "
              f"({places[group][0] / 1000:.1f} {places[group][1] / 1000:.1f}) um")
    else:
        group = int(args.group)

    def member(name):
        match = SPARE.match(name)
        return bool(match) and int(match.group(1)) == group

    # Drop the group's components
    header, end = section(lines, "COMPONENTS")
    kept, removed = [], 0
    for first, last in statements(lines, header + 1, end):
        name = lines[first].split()[1]
        if member(name):
            removed += 1
        else:
            kept += lines[first:last]
    count = int(lines[header].split()[1])
    lines[header + 1:end] = kept
    lines[header] = f"COMPONENTS {count - removed} ;\n"

    # Take its pins off every net, and drop the nets left without pins
    header, end = section(lines, "NETS")
    connection = re.compile(r"\( (\S+) (\S+) \) ?")
    kept, pins, dropped = [], 0, 0
    for first, last in statements(lines, header + 1, end):
        net = lines[first:last]
        before = after = 0
        for index, line in enumerate(net):
            if index and not line.lstrip().startswith("("):
                break
            head, plus, tail = line.partition(" + ")
            before += len(connection.findall(head))
            head = connection.sub(lambda match: "" if member(match.group(1)) else match.group(0), head)
            after += len(connection.findall(head))
            net[index] = head + plus + tail
            if plus:
                break
        pins += before - after
        if before and not after:
            dropped += 1
        else:
            kept += net
    count = int(lines[header].split()[1])
    lines[header + 1:end] = kept
    lines[header] = f"NETS {count - dropped} ;\n"

    with open(args.target, "w") as text:
        text.writelines(lines)
    print(f"remove_spare_group: group {group}: cells removed {removed}, pins taken off nets {pins}, "
          f"nets left without pins and dropped {dropped}")
    print(f"remove_spare_group: wrote {args.target}")
    return 0 if removed else 1


if __name__ == "__main__":
    sys.exit(main())
