#!/usr/bin/env python3
"""Worst timing paths of a sign-off run, as a short excerpt"""

import argparse
import re
import sys
from pathlib import Path

# mode, corner, report, paths to keep
SELECTION = [
    ("func", "SS", "setup", 3),
    ("shift", "SS", "setup", 1),
    ("func", "FF", "hold", 1),
    ("func", "SS", "hold", 1),
]


def read_paths(report):
    text = report.read_text()
    blocks = [b for b in re.split(r"(?m)^(?=Startpoint:)", text) if b.startswith("Startpoint:")]
    if not blocks:
        sys.exit(f"worst_paths: no path in {report}")
    paths = []
    for block in blocks:
        match = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not match:
            sys.exit(f"worst_paths: a path in {report} has no slack line")
        end = match.end()
        lines = [line.rstrip() for line in block[:end].splitlines() if line.strip()]
        paths.append((float(match.group(1)), lines))
    return sorted(paths, key=lambda path: path[0])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timing", required=True, help="the sign-off run's timing folder")
    parser.add_argument("--run", required=True, help="the run's name, for the title")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    timing = Path(args.timing)
    out = [f"Worst timing paths of {args.run}",
           f"Written by scripts/worst_paths.py from the sign-off timing reports ({', '.join(sorted({m for m, _, _, _ in SELECTION}))}).",
           "Times in ns.", ""]
    for mode, corner, kind, count in SELECTION:
        report = timing / mode / corner / f"{kind}.rpt"
        if not report.is_file():
            sys.exit(f"worst_paths: {report} is missing")
        paths = read_paths(report)
        print(f"worst_paths: {mode} {corner} {kind}: {len(paths)} paths read, worst slack {paths[0][0]:.4f} ns")
        for rank, (slack, lines) in enumerate(paths[:count], 1):
            out.append(f"== {mode} {corner} {kind}, path {rank} of {len(paths)} read, slack {slack:.4f} ns")
            out.extend(lines)
            out.append("")
    Path(args.out).write_text("\n".join(out))
    print(f"worst_paths: wrote {args.out}")


if __name__ == "__main__":
    main()
