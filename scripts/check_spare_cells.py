#!/usr/bin/env python3
"""Spare cell check of a placed or routed layout"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import box  # noqa: E402

LEF_FOLDER = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
KIT_LEFS = [os.path.join(LEF_FOLDER, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
SPARE_NAME = re.compile(r"^spare_g(\d{2,})_([a-z][a-z0-9]*?)_?(\d+)$")
TIE_MASTER = "TIELOx1_ASAP7_75t_R"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CLOCK_PORTS = {"core_clk", "cfg_clk"}
TIE_INPUTS = 33
SCAN_PORT = re.compile(r"^scan_(in|out)\[\d+\]$")
MACRO_CLOCK_PIN = re.compile(r"clk$")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class CheckError(Exception):
    pass


def read_lefs(paths):
    """Size, class and pins (direction, use) of every cell and macro."""
    cells = {}
    for path in paths:
        with open(path) as text:
            name = pin = None
            definitions = False
            for line in text:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or words == ["END", "PROPERTYDEFINITIONS"]:
                    definitions = words[0] != "END"
                elif definitions:
                    continue
                elif words[0] == "MACRO":
                    name, pin = words[1], None
                    if name in cells:
                        raise CheckError(f"{name} is defined twice, again in {path}")
                    cells[name] = {"size": None, "block": False, "pins": {}}
                elif name is None:
                    continue
                elif words == ["END", name]:
                    name = None
                elif pin and words == ["END", pin]:
                    pin = None
                elif words[0] == "PIN":
                    pin = words[1]
                    cells[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] in ("DIRECTION", "USE"):
                    cells[name]["pins"][pin][words[0].lower()] = words[1]
                elif not pin and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif not pin and words[:2] == ["CLASS", "BLOCK"]:
                    cells[name]["block"] = True
    return cells


def read_def(path):
    """Components (master and place) and nets (connections and use) of a DEF."""
    units = None
    declared, components, nets = {}, {}, {}
    section, statement, net = None, [], None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if section is None:
                match = re.match(r"^(COMPONENTS|NETS) (\d+) ;$", stripped)
                if match:
                    section = match.group(1)
                    declared[section] = int(match.group(2))
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                continue
            if stripped == f"END {section}":
                if statement or net:
                    raise CheckError(f"{path} line {number}: {section} ends inside a statement")
                section = None
                continue

            # Gather each component up to its semicolon
            if section == "COMPONENTS":
                statement.append(stripped)
                if stripped.endswith(";"):
                    add_component(components, " ".join(statement), units, path, number)
                    statement = []
                continue

            # Take a net's connections, then its USE, and pass over its wires
            if stripped.startswith("- "):
                if net:
                    raise CheckError(f"{path} line {number}: a net starts before the last one ended")
                words = stripped.split()
                net = {"name": words[1], "pins": [], "use": None, "open": True}
                nets[net["name"]] = net
                words = words[2:]
            elif net is None:
                raise CheckError(f"{path} line {number}: {stripped[:60]} is outside any net")
            else:
                words = stripped.split() if net["open"] or "USE" in stripped else [";"] * stripped.endswith(";")
            add_net_words(net, words, path, number)
            if words and words[-1] == ";" or stripped.endswith(";"):
                net = None
    if units is None:
        raise CheckError(f"{path} gives no UNITS DISTANCE MICRONS")
    for section, found in (("COMPONENTS", components), ("NETS", nets)):
        if section not in declared:
            raise CheckError(f"{path} has no {section} section")
        if declared[section] != len(found):
            raise CheckError(f"{path} declares {declared[section]} {section.lower()} and lists {len(found)}")
    return components, nets


def add_component(components, text, units, path, number):
    match = re.match(r"^- (\S+) (\S+)(.*);$", text)
    if not match:
        raise CheckError(f"{path} line {number}: component {text[:60]} cannot be read")
    name, master, rest = match.groups()
    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
    if place and place.group(4) not in ORIENTATIONS:
        raise CheckError(f"{path} line {number}: {name} has orientation {place.group(4)}")
    if not place and re.search(r"\+ (PLACED|FIXED|COVER)\b", rest):
        raise CheckError(f"{path} line {number}: the place of {name} cannot be read")
    components[name] = (master, (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4))
                        if place else None)


def add_net_words(net, words, path, number):
    """Read connections while the net is open, then only its USE and the end."""
    index = 0
    while index < len(words):
        word = words[index]
        if word == ";":
            return
        if net["open"] and word == "(":
            group = words[index + 1:index + 5]
            if len(group) >= 3 and group[2] == ")":
                net["pins"].append((group[0], group[1]))
                index += 4
                continue
            if len(group) == 4 and group[2:] == ["+", "SYNTHESIZED"]:
                raise CheckError(f"{path} line {number}: a synthesized connection in {net['name']} is not read")
            raise CheckError(f"{path} line {number}: a connection of {net['name']} cannot be read")
        if word == "+":
            net["open"] = False
            if words[index + 1:index + 2] == ["USE"]:
                net["use"] = words[index + 2]
                index += 3
                continue
        elif net["open"]:
            raise CheckError(f"{path} line {number}: {word} in the connections of {net['name']}")
        index += 1


def read_settings(path):
    settings = dict(re.findall(r"^export (\w+) = (.*)$", open(path).read(), re.M))
    for key in ("CVA_SPARE_MIX", "CVA_SPARE_COVER"):
        if key not in settings:
            raise CheckError(f"{path} does not set {key}")
    mix = {}
    for pair in settings["CVA_SPARE_MIX"].split():
        match = re.fullmatch(r"(\w+):(\d+)", pair)
        if not match or match.group(1) in mix:
            raise CheckError(f"CVA_SPARE_MIX entry {pair} cannot be read")
        mix[match.group(1)] = int(match.group(2))
    if not mix:
        raise CheckError("CVA_SPARE_MIX is empty")
    return mix, float(settings["CVA_SPARE_COVER"])


def read_chains(path):
    """Names of the first and last flop of every chain in the stitching report."""
    names = []
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"{path} line {number} cannot be read: {line.rstrip()}")
        names += [fields[3].replace("\\", ""), fields[4].replace("\\", "")]
    if not names:
        raise CheckError(f"{path} lists no chains")
    return names


def centre(cells, master, place):
    x0, y0, x1, y1 = box(cells, master, place)
    return (x0 + x1) / 2, (y0 + y1) / 2


def short(master):
    return master.replace("_ASAP7_75t_R", "")


class Faults:
    """Faults by kind, printed as they are found up to a few of each."""

    def __init__(self):
        self.kinds = {}

    def add(self, kind, text):
        found = self.kinds.setdefault(kind, [])
        if len(found) < 10:
            print(f"check_spare_cells:   {kind}: {text}")
        found.append(text)


def nearest(points, spares, limit):
    """Manhattan distance from each point to its nearest spare, exact at any distance."""
    step = limit / 3
    grid = {}
    for x, y in spares:
        grid.setdefault((int(x // step), int(y // step)), []).append((x, y))
    by_bucket = {}
    for index, (x, y) in enumerate(points):
        by_bucket.setdefault((int(x // step), int(y // step)), []).append(index)
    distances = [None] * len(points)
    for (column, row), members in by_bucket.items():

        # Keep the spares within the limit of some point of the bucket
        low_x, low_y = column * step, row * step
        candidates = []
        for dx in range(-3, 4):
            for dy in range(-3, 4):
                for sx, sy in grid.get((column + dx, row + dy), ()):
                    gap = max(low_x - sx, 0, sx - low_x - step) + max(low_y - sy, 0, sy - low_y - step)
                    if gap <= limit:
                        candidates.append((sx, sy))

        # Search every spare when none lies within the limit
        for index in members:
            x, y = points[index]
            best = min((abs(x - sx) + abs(y - sy) for sx, sy in candidates), default=None)
            if best is None or best > limit:
                best = min((abs(x - sx) + abs(y - sy) for sx, sy in spares), default=float("inf"))
            distances[index] = best
    return distances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--config", default="rel2/config.mk", help="settings with CVA_SPARE_MIX and CVA_SPARE_COVER")
    parser.add_argument("--lef", nargs="+", default=None, help="cell and macro LEFs")
    parser.add_argument("--chains", help="scan_chains.txt of the flow")
    args = parser.parse_args()
    lefs = args.lef or KIT_LEFS + sorted(glob.glob(os.path.join(LEF_FOLDER, "fakeram*.lef"))
                                         + glob.glob(os.path.join(LEF_FOLDER, "fakeregfile*.lef")))

    # Read the settings, cells and layout
    try:
        mix, cover = read_settings(args.config)
        print(f"check_spare_cells: mix of {sum(mix.values())} cells in {len(mix)} types, cover {cover:g} um, "
              f"from {args.config}", flush=True)
        cells = read_lefs(lefs)
        print(f"check_spare_cells: {len(cells)} cells and macros from {len(lefs)} LEFs", flush=True)
        unknown = sorted(set(mix) - set(cells))
        if unknown:
            raise CheckError(f"the mix names unknown cells {' '.join(unknown)}")
        print(f"check_spare_cells: reading {args.def_file}", flush=True)
        components, nets = read_def(args.def_file)
        chain_names = read_chains(args.chains) if args.chains else None
    except (OSError, CheckError, ValueError, IndexError) as error:
        print(f"check_spare_cells: {error}")
        print("check_spare_cells: FAIL (input cannot be read)")
        return 1
    unknown = sorted({master for master, _ in components.values() if master not in cells})
    if unknown:
        print(f"check_spare_cells: {len(unknown)} unknown masters: {' '.join(unknown[:10])}")
        print("check_spare_cells: FAIL (unknown masters)")
        return 1
    faults = Faults()

    # Sort the components
    groups, ties, spares, logic = {}, {}, {}, {}
    for name, (master, place) in components.items():
        if name.startswith("spare_"):
            match = SPARE_NAME.match(name)
            if not match:
                faults.add("names", f"{name} does not read as spare_g<NN>_<kind><k> or spare_g<NN>_<kind>_<k>")
                continue
            group = match.group(1)
            if place is None:
                faults.add("places", f"{name} is not placed")
            groups.setdefault(group, [])
            if match.group(2) == "tie":
                ties[name] = group
                if master != TIE_MASTER:
                    faults.add("names", f"{name} is {master}, not {TIE_MASTER}")
            else:
                spares[name] = group
                groups[group].append(master)
        elif not cells[master]["block"] and not master.startswith(PHYSICAL):
            if place is None:
                faults.add("places", f"{name} is not placed")
                continue
            logic[name] = centre(cells, master, place)
    print(f"check_spare_cells: groups {len(groups)}, spare cells {len(spares)}, tie cells {len(ties)}, "
          f"logic cells {len(logic)}", flush=True)

    # Check the mix of every group
    if not groups:
        faults.add("mix", "the layout holds no spare cells")
    for group in sorted(groups, key=int):
        counts = {master: groups[group].count(master) for master in set(groups[group]) | set(mix)}
        wrong = [f"{short(master)} {counts[master]} of {mix.get(master, 0)}" for master in sorted(counts)
                 if counts[master] != mix.get(master, 0)]
        if wrong:
            faults.add("mix", f"group {group} holds {', '.join(wrong)}")

    # Measure the cover of every logic cell by every type of the mix
    names = sorted(logic)
    points = [logic[name] for name in names]
    missing = {}
    worst = (0.0, None, None)
    for master in mix:
        spots = [centre(cells, components[name][0], components[name][1]) for name in spares
                 if components[name][0] == master and components[name][1] is not None]
        distances = nearest(points, spots, cover)
        for name, distance in zip(names, distances):
            if distance > cover:
                missing.setdefault(name, []).append(master)
            if distance > worst[0]:
                worst = (distance, name, master)
    if worst[0] == float("inf"):
        print(f"check_spare_cells: worst cover unbounded, the layout holds no {short(worst[2])} spare")
    elif worst[1]:
        print(f"check_spare_cells: worst cover {worst[0]:.2f} um, from {worst[1]} to its nearest {short(worst[2])}, "
              f"limit {cover:g} um")
    print(f"check_spare_cells: logic cells without every spare type within {cover:g} um: {len(missing)}", flush=True)
    for name in sorted(missing, key=lambda name: logic[name])[:20]:
        x, y = logic[name]
        kinds = "every type" if len(missing[name]) == len(mix) else " ".join(short(master) for master in missing[name])
        print(f"check_spare_cells:   {name} at ({x:.2f} {y:.2f}) lacks {kinds}")

    # Find the tie, clock and scan nets
    net_of, connected = {}, {}
    for net in nets.values():
        for instance, pin in net["pins"]:
            if instance != "PIN" and instance not in components:
                faults.add("nets", f"{net['name']} names unknown instance {instance}")
                continue
            if instance in spares or instance in ties:
                net_of[(instance, pin)] = net
                connected.setdefault(instance, set()).add(pin)

    def is_clock_net(net):
        if net["use"] == "CLOCK":
            return True
        for instance, pin in net["pins"]:
            if instance == "PIN":
                if pin in CLOCK_PORTS:
                    return True
            elif not instance.startswith("spare_"):
                cell = cells[components[instance][0]]
                use = cell["pins"].get(pin, {}).get("use")
                if use == "CLOCK" or (cell["block"] and MACRO_CLOCK_PIN.search(pin)):
                    return True
        return False

    def is_scan_net(net):
        return any((instance == "PIN" and SCAN_PORT.match(pin)) or (pin == "SI" and not instance.startswith("spare_"))
                   for instance, pin in net["pins"])

    def is_spare_input(instance, pin):
        return instance in spares and cells[components[instance][0]]["pins"].get(pin, {}).get("direction") == "INPUT"

    # Check every spare pin
    checked, tied = set(), set()
    for name in sorted(spares):
        master = components[name][0]
        for pin, info in sorted(cells[master]["pins"].items()):
            if info["use"] in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin))
            if net is not None and id(net) not in checked:
                checked.add(id(net))
                if is_clock_net(net):
                    faults.add("clock", f"{name}/{pin} is on clock net {net['name']}")
                if is_scan_net(net):
                    faults.add("scan", f"{name}/{pin} is on scan net {net['name']}")
            if info["direction"] == "INPUT":
                if net is None:
                    faults.add("inputs", f"{name}/{pin} is open")
                    continue
                if id(net) in tied:
                    continue
                tied.add(id(net))
                drivers = [(instance, tie_pin) for instance, tie_pin in net["pins"] if instance in ties]
                others = [(instance, other) for instance, other in net["pins"]
                          if instance not in ties and not is_spare_input(instance, other)]
                if len(drivers) != 1 or others:
                    found = " ".join(f"{instance}/{other}" for instance, other in (drivers + others)[:4])
                    faults.add("inputs", f"{name}/{pin} and the other spare inputs on {net['name']} are not tied "
                                         f"by one spare tie cell alone ({found})")
            elif info["direction"] == "OUTPUT":
                if net is not None and len(net["pins"]) > 1:
                    faults.add("outputs", f"{name}/{pin} drives {len(net['pins']) - 1} pins on {net['name']}")
            else:
                faults.add("inputs", f"{name}/{pin} has direction {info['direction']}")
        for pin in sorted(connected.get(name, set()) - set(cells[master]["pins"])):
            faults.add("nets", f"{name} has no pin {pin} in the LEF of {master}")

    # Check every tie cell
    for name in sorted(ties):
        for pin, info in cells[components[name][0]]["pins"].items():
            net = net_of.get((name, pin))
            if info["direction"] != "OUTPUT" or net is None:
                continue
            loads = [f"{instance}/{other}" for instance, other in net["pins"]
                     if (instance, other) != (name, pin) and not is_spare_input(instance, other)]
            if loads:
                faults.add("ties", f"{name} drives {' '.join(loads[:4])} on {net['name']}")

            # Hold each tie net to 33 inputs, since the kit gives the tie cell no load limit
            if len(net["pins"]) - 1 > TIE_INPUTS:
                faults.add("ties", f"{name} ties {len(net['pins']) - 1} inputs on {net['name']}, limit {TIE_INPUTS}")
            if is_clock_net(net) or is_scan_net(net):
                faults.add("ties", f"{name} drives a clock or scan net {net['name']}")

    # Check the stitching report
    if chain_names is not None:
        listed = [name for name in chain_names if name.startswith("spare_")]
        for name in listed:
            faults.add("scan", f"{name} is listed in {args.chains}")
        print(f"check_spare_cells: chains in {args.chains} {len(chain_names) // 2}, spare names among their ends "
              f"{len(listed)}")

    print(f"check_spare_cells: nets on spare pins {len(checked)}, "
          f"faults found {sum(len(found) for found in faults.kinds.values())}", flush=True)
    summary = [f"uncovered cells {len(missing)}"] if missing else []
    summary += [f"{kind} {len(found)}" for kind, found in faults.kinds.items()]
    if summary:
        print(f"check_spare_cells: FAIL ({', '.join(summary)})")
        return 1
    print("check_spare_cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
