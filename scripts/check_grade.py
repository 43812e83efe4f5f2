#!/usr/bin/env python3
"""Grade derates and transition limits in every sign-off mode and corner"""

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
parser.add_argument("--sdc-root", default=".", help="folder that the modes' SDC paths count from")
parser.add_argument("--netlist", required=True)
parser.add_argument("--platform", required=True, help="the kit's platform folder")
parser.add_argument("--out", required=True, help="folder for the sessions' logs and constraints")
parser.add_argument("--timer", default="openroad")
parser.add_argument("--threads", type=int, default=4)
args = parser.parse_args()

# Sign-off times every mode at these corners, and names each one's role
CORNERS = {"SS": "slow", "FF": "fast", "TT": "typical"}

# Derates of the grade by role. The typical corner carries the fast table, which
# is the OCV and clock-tree allowance without aging.
DERATES = {
    "slow": {"late": {"data": 1.09, "clock": 1.12, "net": 1.05, "macro": 1.14},
             "early": {"data": 0.95, "clock": 0.92, "net": 0.95, "macro": 0.90}},
    "fast": {"late": {"data": 1.05, "clock": 1.08, "net": 1.05, "macro": 1.10},
             "early": {"data": 0.95, "clock": 0.92, "net": 0.95, "macro": 0.90}},
}
DERATES["typical"] = DERATES["fast"]
MACROS = kit_views.MACROS
DATA_TRANSITION_PS = 150.0
CLOCK_TRANSITION_PS = 70.0
CLOCKS = ["core_clk", "cfg_clk"]


def fail(message):
    print(f"check_grade: FAIL: {message}")
    sys.exit(1)


# Find the libraries and views of a corner
def corner_files(corner):
    lefs, libs, missing = kit_views.corner_files(args.platform, corner)
    if missing:
        fail(f"missing {', '.join(missing)}")
    return lefs, libs


# Read a written SDC into derate and transition tables
def read_constraints(path):
    derates = {}
    transitions = []
    scale = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("# grade_session: time units per ps "):
            scale = float(line.split()[-1])
        if line.startswith("set_timing_derate"):
            match = re.fullmatch(r"set_timing_derate((?: -\w+)+) (\d+(?:\.\d+)?)(?: \[get_(\w+) \{([^}]*)\}\])?", line)
            if not match:
                fail(f"{path} line {number} cannot be read: {line}")
            options = match.group(1).split()
            value = float(match.group(2))
            if match.group(3) is None:
                target = "design"
            elif match.group(3) == "lib_cells":
                target = match.group(4).split("/")[-1]
            else:
                target = f"{match.group(3)} {match.group(4)}"
            kinds = [option[1:] for option in options if option in ("-cell_delay", "-net_delay", "-cell_check")]
            sides = [option[1:] for option in options if option in ("-early", "-late")] or ["early", "late"]
            paths = [option[1:] for option in options if option in ("-data", "-clock")] or ["data", "clock"]
            edges = [option[1:] for option in options if option in ("-rise", "-fall")] or ["rise", "fall"]
            known = {"-cell_delay", "-net_delay", "-cell_check", "-early", "-late", "-data", "-clock", "-rise", "-fall"}
            if len(kinds) != 1 or set(options) - known:
                fail(f"{path} line {number} cannot be read: {line}")
            for side in sides:
                for kind in paths:
                    for edge in edges:
                        derates[(kinds[0], side, kind, edge, target)] = value
        elif line.startswith("set_max_transition"):
            match = re.fullmatch(r"set_max_transition( -clock_path| -data_path)?( -rise| -fall)? (\d+(?:\.\d+)?) (.+)", line)
            if not match:
                fail(f"{path} line {number} cannot be read: {line}")
            transitions.append((match.group(1) or "", float(match.group(3)), match.group(4)))
    if scale is None:
        fail(f"{path} gives no time unit")
    transitions = [(kind.strip(), value / scale, target) for kind, value, target in transitions]
    return derates, transitions


# Compare one session's constraints with the grade
def judge(path, role):
    derates, transitions = read_constraints(path)
    faults = []
    expected = {}
    for side, table in DERATES[role].items():
        for edge in ("rise", "fall"):
            expected[("cell_delay", side, "data", edge, "design")] = table["data"]
            expected[("cell_delay", side, "clock", edge, "design")] = table["clock"]
            expected[("net_delay", side, "data", edge, "design")] = table["net"]
            expected[("net_delay", side, "clock", edge, "design")] = table["net"]
            for macro in MACROS:
                for kind in ("data", "clock"):
                    expected[("cell_delay", side, kind, edge, macro)] = table["macro"]
    for key, value in sorted(expected.items()):
        if key not in derates:
            faults.append(f"no {key[0]} derate, {key[1]} {key[2]} {key[3]}, on {key[4]}")
        elif abs(derates[key] - value) > 1e-4:
            faults.append(f"{key[0]} derate, {key[1]} {key[2]} {key[3]}, on {key[4]} is {derates[key]:g}, not {value:g}")
    for key in sorted(set(derates) - set(expected)):
        faults.append(f"derate {derates[key]:g} that the grade does not set: {' '.join(key)}")

    data = [value for kind, value, target in transitions if kind == "" and target == "[current_design]"]
    if len(data) != 1 or abs(data[0] - DATA_TRANSITION_PS) > 0.01:
        faults.append(f"design transition limit {data or 'unset'}, not {DATA_TRANSITION_PS:g} ps")
    for clock in CLOCKS:
        found = [value for kind, value, target in transitions
                 if kind == "-clock_path" and re.search(rf"\{{{clock}\}}|\b{clock}\b", target)]
        if len(found) != 1 or abs(found[0] - CLOCK_TRANSITION_PS) > 0.01:
            faults.append(f"clock transition limit of {clock} {found or 'unset'}, not {CLOCK_TRANSITION_PS:g} ps")
    for kind, value, target in transitions:
        bound = CLOCK_TRANSITION_PS if kind == "-clock_path" else DATA_TRANSITION_PS
        if value > bound + 0.01:
            faults.append(f"transition limit {value:g} ps on {target} is over {bound:g} ps")
    data_derate = derates.get(("cell_delay", "late", "data", "rise", "design"), float("nan"))
    clock_derate = derates.get(("cell_delay", "late", "clock", "rise", "design"), float("nan"))
    summary = (f"late data {data_derate:g}, late clock {clock_derate:g}, "
               f"{len(derates)} derate entries, {len(transitions)} transition limits")
    return faults, summary


# Read the modes from the sign-off configuration, with its variables in the paths
try:
    config = tomllib.loads(Path(args.config).read_text())
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"{args.config}: {error}")


def expand(text):
    for name, value in config.get("vars", {}).items():
        text = text.replace(f"${name}", str(value))
    return text


modes = [(mode.get("name"), [expand(name) for name in mode.get("sdc", [])], mode.get("vars", {}))
         for mode in config.get("mode", [])]
if not modes or any(not name or not sdc for name, sdc, _ in modes):
    fail(f"{args.config} gives no modes with constraints")
print(f"check_grade: modes {', '.join(name for name, _, _ in modes)}, corners {', '.join(CORNERS)}")

# Run one timer session for each mode and corner, as sign-off does
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
session = Path(__file__).with_name("grade_session.tcl")
results = []
for mode, sdc_files, mode_vars in modes:
    sdc = [str(Path(args.sdc_root) / name) for name in sdc_files]
    for corner, role in CORNERS.items():
        lefs, libs = corner_files(corner)
        written = out / f"{mode}_{corner}.sdc"
        written.unlink(missing_ok=True)
        environment = dict(os.environ, SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner, SIGNOFF_ROLE=role,
                           GRADE_LEFS=" ".join(map(str, lefs)), GRADE_LIBS=" ".join(map(str, libs)),
                           GRADE_NETLIST=args.netlist, GRADE_SDC=" ".join(sdc), GRADE_OUT=str(written),
                           GRADE_VARS=" ".join(mode_vars))
        environment.update({name: str(value) for name, value in mode_vars.items()})
        print(f"check_grade: {mode} {corner}: reading {' '.join(sdc)}")
        log = out / f"{mode}_{corner}.log"
        with open(log, "w") as handle:
            try:
                code = subprocess.run([args.timer, "-no_init", "-threads", str(args.threads), "-exit", str(session)],
                                      env=environment, stdout=handle, stderr=subprocess.STDOUT, timeout=900).returncode
            except (OSError, subprocess.TimeoutExpired) as error:
                fail(f"{mode} {corner}: {error}")
        if code != 0 or not written.is_file():
            fail(f"{mode} {corner}: the timer session failed (exit {code}), see {log}")
        faults, summary = judge(written, role)
        print(f"check_grade: {mode} {corner} ({role}): {summary}: {'pass' if not faults else 'FAIL'}")
        for fault in faults:
            print(f"check_grade:   {fault}")
        results.append(not faults)

if not all(results):
    fail(f"{results.count(False)} of {len(results)} sessions")
print("check_grade: PASS")
