#!/usr/bin/env python3
"""Scan enable from shift to capture"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

import kit_views

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--shell", required=True, help="command that runs a timer script, the script's path appended")
parser.add_argument("--netlist", required=True, help="final netlist")
parser.add_argument("--spef", required=True, help="parasitics of the final layout, with %% for the corner")
parser.add_argument("--sdc", required=True, help="shift mode constraints")
parser.add_argument("--platform", required=True, help="the kit's platform folder")
parser.add_argument("--out", required=True, help="folder for the sessions' logs and listings")
parser.add_argument("--min-ns", type=float, required=True, help="tester's earliest change of scan_en after the shift edge")
parser.add_argument("--max-ns", type=float, required=True, help="tester's latest change of scan_en after the shift edge")
parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
parser.add_argument("--show", type=int, default=3, help="worst pins to print for each side")
parser.add_argument("--timeout", type=int, default=1200, help="seconds a session may take")
args = parser.parse_args()

ROLES = {"SS": "slow", "TT": "fast", "FF": "fast"}
SESSION = Path(__file__).parent / "scan_enable_session.tcl"
NAME = "check_scan_enable"


def fail(message):
    print(f"{NAME}: FAIL: {message}")
    sys.exit(1)


def say(message):
    print(f"{NAME}: {message}", flush=True)


# Check the inputs
if args.min_ns < 0 or args.max_ns < args.min_ns:
    fail(f"the window {args.min_ns:g} ns to {args.max_ns:g} ns is no window after the edge")
for path in (args.netlist, args.sdc, SESSION):
    if not Path(path).is_file():
        fail(f"missing {path}")
if "%" not in args.spef:
    fail(f"the parasitics {args.spef} name no corner with %")
corner_inputs = {}
for corner in args.corners:
    if corner not in ROLES:
        fail(f"no derate role for corner {corner}")
    lefs, libs, missing = kit_views.corner_files(args.platform, corner)
    spef = Path(args.spef.replace("%", corner))
    if not spef.is_file():
        missing.append(str(spef))
    if missing:
        fail(f"missing {', '.join(missing)}")
    corner_inputs[corner] = (lefs, libs, spef)

# Count the scan enable pins that the netlist holds
INSTANCE = re.compile(r"^\s*(SDFH\w*|ICG\w*)\s+\S+\s*\(", re.MULTILINE)
netlist_pins = {"flop": 0, "gate": 0}
for match in INSTANCE.finditer(Path(args.netlist).read_text()):
    netlist_pins["gate" if match.group(1).startswith("ICG") else "flop"] += 1
netlist_total = sum(netlist_pins.values())
say(f"{args.netlist} holds {netlist_pins['flop']} scan flops and {netlist_pins['gate']} clock gates")
if netlist_total == 0:
    fail(f"{args.netlist} holds no scan flop and no clock gate")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
(out / "summary.txt").unlink(missing_ok=True)
min_ps, max_ps = round(args.min_ns * 1000, 3), round(args.max_ns * 1000, 3)

PIN = re.compile(r"pin (flop|gate) (\S+) (-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+) (-?\d+\.\d+)")
OTHER = re.compile(r"other (late|early) (\S+) (-?\d+\.\d+) (-?\d+\.\d+)")
SPARE = re.compile(r"spare (flop|gate) (\S+)")
UNREACHED = re.compile(r"unreached (flop|gate) (\S+) (\S+)")
CLOCK = re.compile(r"clock (\S+) (\d+(?:\.\d+)?)")
SPEF_WARNING = re.compile(r"\[WARNING STA-16\d\d\] .*\.spef")


def run_session(corner):
    lefs, libs, spef = corner_inputs[corner]
    listing = out / f"{corner}.txt"
    log = out / f"{corner}.log"
    listing.unlink(missing_ok=True)
    environment = dict(os.environ, SIGNOFF_CORNER=corner, SIGNOFF_ROLE=ROLES[corner],
                       SCAN_ENABLE_LEFS=" ".join(map(str, lefs)), SCAN_ENABLE_LIBS=" ".join(map(str, libs)),
                       SCAN_ENABLE_NETLIST=str(Path(args.netlist).resolve()), SCAN_ENABLE_SPEF=str(spef.resolve()),
                       SCAN_ENABLE_SDC=str(Path(args.sdc).resolve()), SCAN_ENABLE_MIN_PS=f"{min_ps:g}",
                       SCAN_ENABLE_MAX_PS=f"{max_ps:g}", SCAN_ENABLE_OUT=str(listing.resolve()))
    say(f"{corner} ({ROLES[corner]}): timing {args.netlist} on {spef}")
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(shlex.split(args.shell) + [str(SESSION)], env=environment,
                                       stdout=handle, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"{corner}: {error}")
        try:
            code = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"{corner}: no end after {args.timeout} s, see {log}")
    if code != 0:
        fail(f"{corner}: the timer session failed (exit {code}), see {log}")
    if not listing.is_file():
        fail(f"{corner}: no listing in {listing}, see {log}")
    return listing, log


def read_listing(corner, listing, log):
    pins, others, spares, unreached, clocks = [], [], [], [], {}
    window, unit, ended = None, None, False
    for number, line in enumerate(listing.read_text().splitlines(), 1):
        if line.startswith("# scan_enable_session: "):
            continue
        if ended:
            fail(f"{listing} line {number} follows the end: {line}")
        if match := PIN.fullmatch(line):
            pins.append((match.group(1), match.group(2), *map(float, match.group(3, 4, 5, 6))))
        elif match := OTHER.fullmatch(line):
            others.append((match.group(1), match.group(2), float(match.group(3)), float(match.group(4))))
        elif match := SPARE.fullmatch(line):
            spares.append(match.group(2))
        elif match := UNREACHED.fullmatch(line):
            unreached.append((match.group(1), match.group(2), match.group(3)))
        elif match := CLOCK.fullmatch(line):
            clocks[match.group(1)] = float(match.group(2))
        elif re.fullmatch(r"window \S+ \S+", line):
            window = tuple(float(value) for value in line.split()[1:])
        elif re.fullmatch(r"unit_ps \S+", line):
            unit = float(line.split()[1])
        elif line == "end":
            ended = True
        else:
            fail(f"{listing} line {number} cannot be read: {line}")
    if not ended or window is None or unit is None:
        fail(f"{listing} is cut short")
    if unit != 1.0:
        fail(f"{corner}: the timer's time unit is not 1 ps")
    if window != (min_ps, max_ps):
        fail(f"{corner}: the session set the window {window}, not {(min_ps, max_ps)}")
    if set(clocks) != {"core_clk", "cfg_clk"}:
        fail(f"{corner}: the shift constraints define {sorted(clocks)}, not core_clk and cfg_clk")
    warnings = [line for line in log.read_text().splitlines() if SPEF_WARNING.search(line)]
    return pins, others, spares, unreached, clocks, warnings


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def ns(ps):
    return f"{ps / 1000:.3f} ns"


reasons, needs = [], {}
for corner in args.corners:
    listing, log = run_session(corner)
    pins, others, spares, unreached, clocks, warnings = read_listing(corner, listing, log)
    found = len(pins) + len(spares) + len(unreached)
    flops = sum(1 for pin in pins if pin[0] == "flop")
    say(f"{corner}: core_clk {ns(clocks['core_clk'])}, cfg_clk {ns(clocks['cfg_clk'])}; "
        f"scan_en changes {ns(min_ps)} to {ns(max_ps)} after the shift edge")
    say(f"{corner}: {len(pins)} of {len(pins) + len(unreached)} scan enable pins reached "
        f"({flops} scan flops, {len(pins) - flops} clock gates); the netlist holds {netlist_total}, "
        f"{len(spares)} of them on free spare flops")
    if found != netlist_total:
        reasons.append(f"{corner}: the timer found {found} scan enable pins where the netlist holds {netlist_total}")
    if not pins:
        reasons.append(f"{corner}: no scan enable pin is reached from scan_en")
        continue
    for kind, name, net in unreached:
        say(f"{corner}:   not reached: {name} ({'clock gate' if kind == 'gate' else 'scan flop'}, net {net})")
    if unreached:
        reasons.append(f"{corner}: {plural(len(unreached), 'scan enable pin')} not reached from scan_en, "
                       f"such as {unreached[0][1]}")
    if warnings:
        say(f"{corner}:   {warnings[0]}")
        reasons.append(f"{corner}: {plural(len(warnings), 'warning')} that the parasitics do not fit the netlist, see {log}")

    # Arrivals and slacks of both sides
    latest = max(pins, key=lambda pin: pin[3])
    earliest = min(pins, key=lambda pin: pin[5])
    say(f"{corner}: latest arrival {ns(latest[3])} after the shift edge ({ns(latest[3] - max_ps)} from the port) at {latest[1]}")
    say(f"{corner}: earliest arrival {ns(earliest[5])} after the shift edge ({ns(earliest[5] - min_ps)} from the port) at {earliest[1]}")
    for side, index, what in (("late", 2, "setup against the capture edge"), ("early", 4, "hold against the last shift edge")):
        timed = [(pin[index], pin[1]) for pin in pins] + [(other[2], other[1]) for other in others if other[0] == side]
        timed.sort()
        negative = [item for item in timed if item[0] < 0]
        count = f", {plural(len(negative), 'pin')} negative" if negative else ""
        say(f"{corner}: {side} side ({what}) worst slack {timed[0][0]:+.1f} ps at {timed[0][1]}{count}")
        for slack, name in timed[:args.show]:
            say(f"{corner}:   {slack:+8.1f} ps  {name}")
        if negative:
            reasons.append(f"{corner}: {side} side slack {timed[0][0]:+.1f} ps at {timed[0][1]}")
        if side == "early":
            needs[corner] = min_ps - timed[0][0]
        else:
            allowed = max_ps + timed[0][0]
    say(f"{corner}: hold need {ns(needs[corner])} (the minimum delay at which the early slack is 0); "
        f"the late side allows a maximum delay up to {ns(allowed)}")
    if others:
        say(f"{corner}: {len({other[1] for other in others})} other endpoints timed from scan_en")

# Verdict
if needs:
    corner = max(needs, key=needs.get)
    say(f"hold need {ns(needs[corner])} at {corner}; the minimum delay of {ns(min_ps)} leaves {ns(min_ps - needs[corner])}")
    (out / "summary.txt").write_text("".join(f"hold_need_ns {name} {needs[name] / 1000:.4f}\n" for name in needs))
if reasons:
    for reason in reasons:
        say(f"  {reason}")
    fail(f"{plural(len(reasons), 'fault')} at {' and '.join(args.corners)}")
say(f"PASS: every scan enable pin reached from scan_en at {' and '.join(args.corners)}, "
    f"with both sides met for a change {ns(min_ps)} to {ns(max_ps)} after the shift edge")
