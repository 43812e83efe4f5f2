#!/usr/bin/env python3
"""SPEF totals"""

import argparse
import sys

from check_spef import CheckError, spef_totals


def totals(path):
    """Totals over every net, read by the parasitics check's SPEF reader"""
    sums, _ = spef_totals(path, set())
    row = sums["signal"]
    return {"nets": row["nets"], "capacitance_ff": row["cap_ff"], "resistance_ohm": row["res_ohm"],
            "couplings": row["couplings"]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", nargs="+", help="SPEF files; the first is the reference of the ratios")
    args = parser.parse_args()

    rows = []
    for path in args.spef:
        print(f"spef_totals: reading {path}", flush=True)
        try:
            rows.append((path, totals(path)))
        except (CheckError, OSError, ValueError, KeyError) as error:
            print(f"spef_totals: FAIL: {error}")
            return 1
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
