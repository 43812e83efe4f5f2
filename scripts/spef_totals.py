#!/usr/bin/env python3
"""SPEF totals"""

import argparse
import re
import sys

UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


def totals(path):
    nets = 0
    capacitance = 0.0
    resistance = 0.0
    couplings = 0
    section = None
    cap_scale = 1.0
    res_scale = 1.0
    with open(path) as text:
        for line in text:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                nets += 1
                capacitance += float(total) * cap_scale
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section and line[:1].isdigit():
                fields = line.split()
                if section == "res":
                    resistance += float(fields[3]) * res_scale
                elif len(fields) == 4:
                    couplings += 1
    return {"nets": nets, "capacitance_ff": capacitance, "resistance_ohm": resistance, "couplings": couplings}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", nargs="+", help="SPEF files; the first is the reference of the ratios")
    args = parser.parse_args()

    rows = []
    for path in args.spef:
        print(f"spef_totals: reading {path}", flush=True)
        rows.append((path, totals(path)))
    reference = rows[0][1]
    print(f"{'file':<48}{'nets':>8}{'cap pF':>10}{'ratio':>7}{'res kohm':>11}{'ratio':>7}{'couplings':>11}")
    for path, row in rows:
        cap_ratio = row["capacitance_ff"] / reference["capacitance_ff"] if reference["capacitance_ff"] else 0.0
        res_ratio = row["resistance_ohm"] / reference["resistance_ohm"] if reference["resistance_ohm"] else 0.0
        print(f"{path[-48:]:<48}{row['nets']:>8}{row['capacitance_ff'] / 1e3:>10.2f}{cap_ratio:>7.3f}"
              f"{row['resistance_ohm'] / 1e3:>11.1f}{res_ratio:>7.3f}{row['couplings']:>11}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
