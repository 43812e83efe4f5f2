#!/usr/bin/env python3
"""Transition at every clock-network pin, in every sign-off mode, at the slow corner"""

import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

import kit_views

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--config", default="signoff/cva.toml", help="sign-off configuration with the modes")
parser.add_argument("--def", dest="def_file", required=True, help="final layout, extracted here unless --spef is given")
parser.add_argument("--netlist", required=True, help="final netlist")
parser.add_argument("--spef", help="slow-corner parasitics to read in place of an own extraction")
parser.add_argument("--platform", required=True, help="the kit's platform folder")
parser.add_argument("--out", required=True, help="folder for the sessions' logs and pin lists")
parser.add_argument("--limit-ps", type=float, default=70.0, help="clock transition limit of the specification")
parser.add_argument("--show", type=int, default=8, help="worst pins to print for each mode")
parser.add_argument("--timer", default="openroad")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

CORNER, ROLE = "SS", "slow"
TIMEOUT_S = 1200


def fail(message):
    print(f"check_clock_transition: FAIL: {message}")
    sys.exit(1)


def session(script, environment, log):
    with open(log, "w") as handle:
        try:
            return subprocess.Popen([args.timer, "-no_init", "-threads", str(args.threads), "-exit", str(script)],
                                    env=dict(os.environ, **environment), stdout=handle, stderr=subprocess.STDOUT)
        except OSError as error:
            fail(f"{script.name}: {error}")


def finish(process, what, log):
    try:
        code = process.wait(timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        process.kill()
        fail(f"{what}: no end after {TIMEOUT_S} s, see {log}")
    if code != 0:
        fail(f"{what}: the timer session failed (exit {code}), see {log}")


try:
    config = tomllib.loads(Path(args.config).read_text())
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"{args.config}: {error}")
variables = config.get("vars", {})


def expand(text):
    for name, value in variables.items():
        text = text.replace(f"${name}", str(value))
    return text


modes = [(mode.get("name"), [expand(name) for name in mode.get("sdc", [])], mode.get("vars", {}))
         for mode in config.get("mode", [])]
if not modes or any(not name or not sdc for name, sdc, _ in modes):
    fail(f"{args.config} gives no modes with constraints")
lefs, libs, missing = kit_views.corner_files(args.platform, CORNER)
if missing:
    fail(f"missing {', '.join(missing)}")
for path in (args.def_file, args.netlist):
    if not Path(path).is_file():
        fail(f"missing {path}")

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
here = Path(__file__).parent

# Extract the final layout once, or take the given parasitics
if args.spef:
    spef = Path(args.spef)
    if not spef.is_file():
        fail(f"missing {spef}")
    print(f"check_clock_transition: parasitics read from {spef}")
else:
    spef = out / f"{CORNER}.spef"
    spef.unlink(missing_ok=True)
    log = out / "extract.log"
    print(f"check_clock_transition: extracting {args.def_file}")
    process = session(here / "extract_session.tcl",
                      {"EX_LEFS": " ".join(map(str, lefs)), "EX_DEF": args.def_file, "EX_RULES": str(Path(args.platform) / "rcx_patterns.rules"),
                       "EX_SETRC": str(Path(args.platform) / "setRC.tcl"), "EX_SPEF": str(spef)}, log)
    finish(process, "extraction", log)
    if not spef.is_file():
        fail(f"the extraction wrote no {spef}")

# One timer session for each mode at the slow corner, side by side
running = []
for mode, sdc, mode_vars in modes:
    listing = out / f"{mode}_{CORNER}.txt"
    listing.unlink(missing_ok=True)
    log = out / f"{mode}_{CORNER}.log"
    environment = {"SIGNOFF_MODE": mode, "SIGNOFF_CORNER": CORNER, "SIGNOFF_ROLE": ROLE,
                   "CT_LEFS": " ".join(map(str, lefs)), "CT_LIBS": " ".join(map(str, libs)),
                   "CT_NETLIST": args.netlist, "CT_SPEF": str(spef), "CT_SDC": " ".join(sdc),
                   "CT_OUT": str(listing), "CT_VARS": " ".join(mode_vars)}
    environment.update({name: str(value) for name, value in mode_vars.items()})
    print(f"check_clock_transition: {mode} {CORNER}: reading {' '.join(sdc)}")
    running.append((mode, listing, log, session(here / "clock_transition_session.tcl", environment, log)))

LINE = re.compile(r"pin (\S+) (\S*) (\d+(?:\.\d+)?) (input|output|bidirect)")
verdicts = []
for mode, listing, log, process in running:
    finish(process, f"{mode} {CORNER}", log)
    if not listing.is_file():
        fail(f"{mode} {CORNER}: no pin list in {listing}")
    pins, missing_pins, nets, registers, free_spares, ended = [], [], None, None, None, False
    for number, line in enumerate(listing.read_text().splitlines(), 1):
        match = LINE.fullmatch(line)
        if match:
            pins.append((float(match.group(3)), match.group(1), match.group(2) or "none"))
        elif line.startswith("# clock_transition_session: "):
            continue
        elif re.fullmatch(r"missing \S+", line):
            missing_pins.append(line.split()[1])
        elif re.fullmatch(r"nets \d+", line):
            nets = int(line.split()[1])
        elif re.fullmatch(r"register_clock_pins \d+", line):
            registers = int(line.split()[1])
        elif re.fullmatch(r"free_spare_clock_pins \d+", line):
            free_spares = int(line.split()[1])
        elif line == "end":
            ended = True
        else:
            fail(f"{listing} line {number} cannot be read: {line}")
    if not ended or nets is None or registers is None or free_spares is None:
        fail(f"{listing} is cut short")
    if not pins or not registers:
        fail(f"{mode} {CORNER}: no clock pins were read")
    if missing_pins:
        fail(f"{mode} {CORNER}: {len(missing_pins)} register clock pins lie on no clock net, such as {missing_pins[0]}")
    if any(clocks == "none" for _, _, clocks in pins):
        fail(f"{mode} {CORNER}: a clock-network pin carries no clock")
    pins.sort(reverse=True)
    over = [pin for pin in pins if pin[0] > args.limit_ps]
    print(f"check_clock_transition: {mode} {CORNER}: {len(pins)} pins on {nets} clock nets, "
          f"{registers} register clock pins among them, {free_spares} free spare flops left out; "
          f"worst {pins[0][0]:.1f} ps at {pins[0][1]}; {len(over)} over {args.limit_ps:g} ps")
    for slew, name, clocks in pins[:max(args.show, len(over))]:
        mark = "OVER" if slew > args.limit_ps else "    "
        print(f"check_clock_transition:   {mark} {slew:6.1f} ps  {name} ({clocks})")
    verdicts.append(not over)

if not all(verdicts):
    fail(f"clock transition over {args.limit_ps:g} ps at {CORNER} in {verdicts.count(False)} of {len(verdicts)} modes")
print(f"check_clock_transition: PASS: every clock-network pin within {args.limit_ps:g} ps at {CORNER}")
