#!/usr/bin/env python3
"""Derates in the clock-to-output arcs of a timing view"""

import argparse
import re
import sys


def shift_values(line, amount):
    """Add amount to every number of one row of a values(...) table."""
    shift = lambda text: re.sub(r"-?[0-9.]+", lambda match: f"{float(match.group(0)) + amount:.2f}", text)
    if "values(" in line:
        head, rest = line.split("values(", 1)
        return head + "values(" + shift(rest)
    return shift(line)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", required=True, help="view as laypnr's write_timing_model wrote it")
    parser.add_argument("--shares", required=True, help="output, then the derates' share of its late rise and "
                        "fall and early rise and fall arrival, ps")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print(f"view_derates: reading {args.lib} and {args.shares}", flush=True)
    shares = {}
    with open(args.shares) as text:
        for line in text:
            name, *values = line.split()
            shares[name] = [float(value) for value in values]
    with open(args.lib) as text:
        lines = text.read().split("\n")

    # Walk the pins, and shift the tables of each clock-to-output arc. laypnr writes
    # the early arcs as a second group of the same arc, marked by an sdf_cond.
    pin = None
    arc = None
    shifted = 0
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("(.*)"\) \{', line)
        if match:
            pin = match.group(1)
            continue
        if re.match(r"\s*timing\(\) \{", line):
            arc = {"edge": False, "early": False}
            continue
        if arc is None or pin not in shares:
            continue
        if re.match(r"\s*timing_type : (rising|falling)_edge;", line):
            arc["edge"] = True
        elif re.match(r"\s*sdf_cond :", line):
            arc["early"] = True
        elif arc["edge"] and re.match(r"\s*cell_(rise|fall)\(", line):
            late_rise, late_fall, early_rise, early_fall = shares[pin]
            rise = line.strip().startswith("cell_rise")
            amount = (early_rise if rise else early_fall) if arc["early"] else (late_rise if rise else late_fall)
            row = index + 1
            while True:
                lines[row] = shift_values(lines[row], amount)
                if lines[row].rstrip().endswith(");"):
                    break
                row += 1
            shifted += 1
    if not shifted:
        print("view_derates: FAIL no clock-to-output arc found")
        return 1
    with open(args.out, "w") as text:
        text.write("\n".join(lines))
    print(f"view_derates: {shifted} tables of {len(shares)} outputs shifted, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
