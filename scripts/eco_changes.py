#!/usr/bin/env python3
"""Changes of an ECO layout against its release"""

import argparse
import hashlib
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--base", required=True, help="final DEF of the release")
parser.add_argument("--eco", required=True, help="final DEF of the ECO")
parser.add_argument("--report", required=True)
args = parser.parse_args()

FILL = re.compile(r"^FILLER_")


def read_def(path):
    """Components with cell and place, and nets with pins and a digest of their wiring"""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            body = " ".join(statement)
            statement = []
            if section == "COMPONENTS":
                match = re.match(r"^- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
            elif section == "NETS":
                match = re.match(r"^- (\S+)(.*)$", body)
                name, rest = match.groups()
                wiring = rest.find("+ ROUTED")
                pins = re.findall(r"\( (\S+) (\S+) \)", rest if wiring < 0 else rest[:wiring])
                route = rest[wiring:] if wiring >= 0 else ""
                nets[name] = (frozenset(pins), hashlib.sha1(route.encode()).hexdigest())
    if not components or not nets:
        print(f"eco_changes: FAIL: no components or nets read from {path}")
        sys.exit(1)
    return components, nets


print(f"eco_changes: reading {args.base}")
base_components, base_nets = read_def(args.base)
print(f"eco_changes: reading {args.eco}")
eco_components, eco_nets = read_def(args.eco)

# Cells
lists = {kind: [] for kind in ("added", "removed", "resized", "moved", "fill added", "fill removed")}
for name, (master, x, y, orient) in sorted(eco_components.items()):
    fill = bool(FILL.match(name))
    if name not in base_components:
        lists["fill added" if fill else "added"].append(f"{name} {master}")
        continue
    base_master, base_x, base_y, base_orient = base_components[name]
    if fill:
        continue
    if base_master != master:
        lists["resized"].append(f"{name} {base_master} {master}")
    if (base_x, base_y, base_orient) != (x, y, orient):
        lists["moved"].append(f"{name} {master}")
for name, (master, *_) in sorted(base_components.items()):
    if name not in eco_components:
        lists["fill removed" if FILL.match(name) else "removed"].append(f"{name} {master}")

# Nets: pins changed, and wiring changed
pins_changed = sorted(name for name in eco_nets if name in base_nets and eco_nets[name][0] != base_nets[name][0])
new_nets = sorted(name for name in eco_nets if name not in base_nets)
gone_nets = sorted(name for name in base_nets if name not in eco_nets)
rerouted = sorted(name for name in eco_nets if name in base_nets and eco_nets[name][1] != base_nets[name][1])
moved_only = sorted(set(rerouted) - set(pins_changed))

with open(args.report, "w") as out:
    out.write("ECO changes against the release\n\n")
    out.write(f"release  {args.base}\nECO      {args.eco}\n\n")
    for kind, names in lists.items():
        out.write(f"cells {kind:<13} {len(names)}\n")
    out.write(f"nets added          {len(new_nets)}\n")
    out.write(f"nets removed        {len(gone_nets)}\n")
    out.write(f"nets, pins changed  {len(pins_changed)}\n")
    out.write(f"nets routed again   {len(rerouted)}, of which {len(moved_only)} with the same pins\n")
    out.write(f"nets changed        {len(new_nets) + len(gone_nets) + len(rerouted)} (added, removed or routed again)\n")
    for kind in ("added", "removed", "resized", "moved"):
        out.write(f"\ncells {kind}\n")
        for line in lists[kind]:
            out.write(f"  {line}\n")
    out.write("\nnets routed again with the same pins\n")
    for name in moved_only:
        out.write(f"  {name}\n")
    out.write("\nnets routed again with changed pins\n")
    for name in sorted(set(rerouted) & set(pins_changed)):
        out.write(f"  {name}\n")
print(f"eco_changes: {len(lists['added'])} cells added, {len(lists['removed'])} removed, "
      f"{len(lists['resized'])} resized, {len(lists['moved'])} moved; {len(new_nets)} nets added, "
      f"{len(rerouted)} routed again ({len(moved_only)} with the same pins)")
print(f"eco_changes: wrote {args.report}")
