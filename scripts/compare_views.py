#!/usr/bin/env python3
"""Port slacks of the timing views against flat timing"""

import argparse
import re
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as text:
        for line in text:
            name, direction, setup, hold = line.split()
            slacks[name] = (direction, float(setup), float(hold))
    return slacks


def group(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "FLAT", "TOP"),
                        help="corner, flat port slacks and top port slacks")
    parser.add_argument("--tolerance-ps", type=float, default=5.0, help="most slack that the top may gain on flat timing")
    parser.add_argument("--pessimism-ps", type=float, default=20.0, help="most slack that the top may lose")
    parser.add_argument("--worst", type=int, default=5, help="ports listed for each corner")
    parser.add_argument("--report-only", action="store_true", help="list the differences and judge none")
    args = parser.parse_args()

    failed = 0
    for corner, flat_path, top_path in args.corner:
        print(f"compare_views: {corner}: flat {flat_path}, top {top_path}", flush=True)
        flat = read_slacks(flat_path)
        top = read_slacks(top_path)
        if set(flat) != set(top) or not flat:
            print(f"compare_views: {corner}: FAIL the port sets differ ({len(flat)} flat, {len(top)} top)")
            failed += 1
            continue

        # Difference of top from flat, setup and hold, for every port
        rows = []
        for name, (direction, setup, hold) in flat.items():
            _, top_setup, top_hold = top[name]
            rows.append((name, direction, setup, top_setup, top_setup - setup, hold, top_hold, top_hold - hold))
        rows.sort(key=lambda row: -max(abs(row[4]), abs(row[7])))

        # Summary by port group
        groups = {}
        for row in rows:
            groups.setdefault((group(row[0]), row[1]), []).append(row)
        print(f"{'group':<14}{'dir':<8}{'ports':>6}{'setup diff ps':>22}{'hold diff ps':>22}")
        for (name, direction), members in sorted(groups.items()):
            setups = [row[4] for row in members]
            holds = [row[7] for row in members]
            print(f"{name:<14}{direction:<8}{len(members):>6}{min(setups):>11.1f}{max(setups):>11.1f}"
                  f"{min(holds):>11.1f}{max(holds):>11.1f}")

        # Worst ports
        print(f"{'port':<18}{'dir':<8}{'setup flat':>11}{'top':>9}{'diff':>8}{'hold flat':>11}{'top':>9}{'diff':>8}")
        for name, direction, setup, top_setup, setup_diff, hold, top_hold, hold_diff in rows[:args.worst]:
            print(f"{name:<18}{direction:<8}{setup:>11.1f}{top_setup:>9.1f}{setup_diff:>8.1f}"
                  f"{hold:>11.1f}{top_hold:>9.1f}{hold_diff:>8.1f}")
        optimistic = [row for row in rows if max(row[4], row[7]) > args.tolerance_ps]
        pessimistic = [row for row in rows if min(row[4], row[7]) < -args.pessimism_ps]
        print(f"compare_views: {corner}: the top gains at most {max(max(row[4], row[7]) for row in rows):.1f} ps "
              f"and loses at most {-min(min(row[4], row[7]) for row in rows):.1f} ps of slack")
        if args.report_only:
            continue
        if optimistic or pessimistic:
            print(f"compare_views: {corner}: FAIL {len(optimistic)} ports gain more than {args.tolerance_ps:g} ps, "
                  f"{len(pessimistic)} lose more than {args.pessimism_ps:g} ps")
            failed += 1
        else:
            print(f"compare_views: {corner}: every one of {len(rows)} ports within +{args.tolerance_ps:g} "
                  f"and -{args.pessimism_ps:g} ps")
    if args.report_only:
        print("compare_views: differences listed, none judged")
        return 0
    if failed:
        print("compare_views: FAIL")
        return 1
    print("compare_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
