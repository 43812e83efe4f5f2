#!/usr/bin/env python3
"""Sort the failing paths of a layout under a speed grade's constraints into classes.

Reads the report that flow/grade_paths.tcl writes (the worst path of every endpoint
with negative slack, clock paths expanded) and gives each path one class by its
cause, in this order:

  crossing      launch and capture on different clocks
  port-in       from an input port
  port-out      to an output port
  macro         from or to a macro pin
  hold-buffers  between registers, with repair buffers named hold* on the data path
  gated         between registers, captured behind a clock gate
  early-leaf    between registers, captured at least --early-ps before launch
  logic         between registers, the rest: the logic depth itself

It prints each class's count, worst and total slack, and for the register classes the
units that the endpoints belong to, and writes one line a path with --paths.
"""
import argparse
import re
import sys
from collections import Counter, defaultdict

parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("report", help="report of flow/grade_paths.tcl")
parser.add_argument("--early-ps", type=float, default=30.0, help="capture this much before launch is an early leaf")
parser.add_argument("--paths", help="write one tab-separated line a path here")
args = parser.parse_args()

CLOCK_PIN = re.compile(r"/(CLK|clk|rclk|wclk)$")
ROW = re.compile(r"^\s+(?:(\d+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])?\s*(\S+)(?:\s+\((\S+)\))?")


def fail(message):
    print(f"grade_classes: FAIL: {message}")
    sys.exit(1)


def unit(name):
    """The top-level unit of an instance or register name."""
    name = name.split("/")[0]
    return name.split(".")[0] if "." in name else "(top)"


def parse(text):
    paths = []
    for block in re.split(r"^Startpoint: ", text, flags=re.M)[1:]:
        lines = block.splitlines()
        start = lines[0].split(" (")[0].strip()
        start_kind = lines[0]
        end_line = next((line for line in lines if line.startswith("Endpoint: ")), None)
        if end_line is None:
            fail(f"no endpoint after startpoint {start}")
        at = lines.index(end_line)
        end = end_line[len("Endpoint: "):].split(" (")[0].strip()
        end_kind = end_line + " " + lines[at + 1]
        clocks = re.findall(r"clocked by (\S+?)\)", start_kind + " " + end_kind)
        rows = []
        section = 0
        slack = None
        period = None
        for line in lines:
            if re.match(r"^\s+-?[\d.]+\s+-?[\d.]+\s+clock \S+ \(rise edge\)", line) or \
               re.match(r"^\s+-?[\d.]+\s+-?[\d.]+\s+clock \S+ \(fall edge\)", line):
                section += 1
                period = float(line.split()[1]) if section == 2 else period
                continue
            if "slack" in line:
                slack = float(line.split()[0])
                continue
            match = ROW.match(line)
            if match and section:
                fanout, delay, time, _, name, cell = match.groups()
                rows.append((section, float(delay), float(time), name, cell or ""))
        if slack is None or period is None:
            fail(f"no slack or capture edge on the path to {end}")
        # launch: the clock pin of the start register, or of the budgets' reference
        # register for an input port; the data path starts after it or at the port
        launch_rows = [r for r in rows if r[0] == 1]
        is_input = "input port" in start_kind
        is_output = "output port" in end_kind
        if is_input:
            ref = [r for r in launch_rows if r[3].endswith("/CLK")]
            launch_latency = ref[-1][2] if ref else 0.0
            first = next(i for i, r in enumerate(launch_rows) if r[3] == start)
        else:
            first = next((i for i, r in enumerate(launch_rows) if CLOCK_PIN.search(r[3])), None)
            launch_latency = launch_rows[first][2] if first is not None else 0.0
            first = first or 0
        capture_rows = [r for r in rows if r[0] == 2]
        cap = [r for r in capture_rows if CLOCK_PIN.search(r[3])]
        capture_latency = cap[-1][2] - period if cap else 0.0
        gated = any(r[4].startswith("ICG") for r in capture_rows)
        data = [r for r in launch_rows[first + 1:] if r[4]]
        hold = [r for r in data if r[3].split("/")[0].startswith("hold")]
        macro = any(r[4].startswith("fake") for r in launch_rows + capture_rows if "/" in r[3]) and \
            (any(r[4].startswith("fake") for r in data[:1]) or "fake" in end_kind or
             any(r[4].startswith("fake") and r[3].split("/")[0] == end.split("/")[0] for r in capture_rows))
        paths.append(dict(start=start, end=end, clocks=clocks, slack=slack, is_input=is_input,
                          is_output=is_output, launch=launch_latency, capture=capture_latency,
                          gated=gated, cells=len(data), hold=len(hold), hold_ps=sum(r[1] for r in hold),
                          macro=macro))
    return paths


def classify(path):
    if len(set(path["clocks"])) > 1:
        return "crossing"
    if path["is_input"]:
        return "port-in"
    if path["is_output"]:
        return "port-out"
    if path["macro"]:
        return "macro"
    if path["hold"]:
        return "hold-buffers"
    if path["gated"]:
        return "gated"
    if path["launch"] - path["capture"] >= args.early_ps:
        return "early-leaf"
    return "logic"


text = open(args.report).read()
paths = parse(text)
if len(re.findall(r"^Startpoint: ", text, flags=re.M)) != len(paths):
    fail("a path was not read")
if not paths:
    print("grade_classes: no failing paths")
    sys.exit(0)

classes = defaultdict(list)
for path in paths:
    classes[classify(path)].append(path)

print(f"grade_classes: {len(paths)} endpoints in the report, worst {min(p['slack'] for p in paths):.1f} ps, "
      f"total {sum(p['slack'] for p in paths):.1f} ps")
order = ["port-in", "port-out", "crossing", "macro", "hold-buffers", "gated", "early-leaf", "logic"]
for name in order:
    members = classes.get(name, [])
    if not members:
        print(f"grade_classes: {name:13s} 0")
        continue
    worst = min(members, key=lambda p: p["slack"])
    units = Counter(unit(p["end"]) for p in members)
    starts = Counter(p["start"] if p["is_input"] else unit(p["start"]) for p in members)
    hold = sum(p["hold"] for p in members)
    print(f"grade_classes: {name:13s} {len(members):5d} endpoints, worst {worst['slack']:7.1f} ps, "
          f"total {sum(p['slack'] for p in members):9.1f} ps, hold buffers on their paths {hold}, "
          f"mean launch less capture clock {sum(p['launch'] - p['capture'] for p in members) / len(members):.1f} ps")
    print(f"grade_classes:   worst {worst['start']} -> {worst['end']}: launch clock {worst['launch']:.1f} ps, "
          f"capture clock {worst['capture']:.1f} ps, {worst['cells']} cells, {worst['hold']} hold buffers "
          f"({worst['hold_ps']:.1f} ps)")
    print("grade_classes:   endpoint units " + ", ".join(f"{u} {n}" for u, n in units.most_common(6)))
    print("grade_classes:   start points " + ", ".join(f"{u} {n}" for u, n in starts.most_common(6)))

if args.paths:
    with open(args.paths, "w") as out:
        out.write("class\tslack_ps\tstart\tend\tlaunch_ps\tcapture_ps\tcells\thold\thold_ps\tgated\n")
        for name in order:
            for p in sorted(classes.get(name, []), key=lambda p: p["slack"]):
                out.write(f"{name}\t{p['slack']:.2f}\t{p['start']}\t{p['end']}\t{p['launch']:.1f}\t"
                          f"{p['capture']:.1f}\t{p['cells']}\t{p['hold']}\t{p['hold_ps']:.1f}\t{int(p['gated'])}\n")
