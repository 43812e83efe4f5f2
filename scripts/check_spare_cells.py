#!/usr/bin/env python3
"""Spare cell check of a placed or routed layout"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import box, components, nets, read_lefs, sections, spare_use  # noqa: E402

LEF_FOLDER = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
KIT_LEFS = [os.path.join(LEF_FOLDER, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
SPARE_NAME = re.compile(r"^spare_g(\d{2,})_([a-z][a-z0-9]*?)_?(\d+)$")
TIE_MASTER = "TIELOx1_ASAP7_75t_R"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CLOCK_PORTS = {"core_clk", "cfg_clk"}
TIE_INPUTS = 33
SCAN_PORT = re.compile(r"^scan_(in|out)\[\d+\]$")
MACRO_CLOCK_PIN = re.compile(r"clk$")


class CheckError(Exception):
    pass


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


def read_def(path):
    """Components (master and place) and nets (connections and use) of a DEF."""
    units, _, _, parts = sections(path)
    for section in ("COMPONENTS", "NETS"):
        if not parts[section]:
            raise CheckError(f"{path} has no {section} section")
    placed = components(parts["COMPONENTS"], units)
    if len(placed) != len(parts["COMPONENTS"]):
        raise CheckError(f"{path} lists {len(parts['COMPONENTS'])} components and {len(placed)} can be read")
    connections = nets(parts["NETS"])
    for name, net in connections.items():
        net["name"] = name
    return placed, connections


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
    parser.add_argument("--eco", action="store_true",
                        help="a metal-only change of the base layout: spares may be used, and the cover of the free "
                             "ones is reported as a figure")
    parser.add_argument("--near", default="u_cfg", help="unit whose cells the cover figure gives apart (with --eco)")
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
        placed, connections = read_def(args.def_file)
        chain_names = read_chains(args.chains) if args.chains else None
    except (OSError, CheckError, ValueError, IndexError) as error:
        print(f"check_spare_cells: {error}")
        print("check_spare_cells: FAIL (input cannot be read)")
        return 1
    unknown = sorted({master for master, _ in placed.values() if master not in cells})
    if unknown:
        print(f"check_spare_cells: {len(unknown)} unknown masters: {' '.join(unknown[:10])}")
        print("check_spare_cells: FAIL (unknown masters)")
        return 1
    faults = Faults()

    # Sort the components
    groups, ties, spares, logic = {}, {}, {}, {}
    for name, (master, place) in placed.items():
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
    free, used = spare_use(placed, connections, cells)
    free, used = free & set(spares), used & set(spares)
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

    # Find the tie, clock and scan nets
    net_of, connected = {}, {}
    for net in connections.values():
        for instance, pin in net["pins"]:
            if instance != "PIN" and instance not in placed:
                faults.add("nets", f"{net['name']} names unknown instance {instance}")
                continue
            if instance in spares or instance in ties:
                net_of[(instance, pin)] = net
                connected.setdefault(instance, set()).add(pin)
    tie_nets = {id(net_of[(name, pin)]) for name in ties for pin, info in cells[placed[name][0]]["pins"].items()
                if info["direction"] == "OUTPUT" and (name, pin) in net_of}

    def is_clock_net(net):
        if net["use"] == "CLOCK":
            return True
        for instance, pin in net["pins"]:
            if instance == "PIN":
                if pin in CLOCK_PORTS:
                    return True
            elif not instance.startswith("spare_"):
                cell = cells[placed[instance][0]]
                use = cell["pins"].get(pin, {}).get("use")
                if use == "CLOCK" or (cell["block"] and MACRO_CLOCK_PIN.search(pin)):
                    return True
        return False

    def is_scan_net(net):
        return any((instance == "PIN" and SCAN_PORT.match(pin)) or (pin == "SI" and not instance.startswith("spare_"))
                   for instance, pin in net["pins"])

    def is_spare_input(instance, pin):
        return instance in spares and cells[placed[instance][0]]["pins"].get(pin, {}).get("direction") == "INPUT"

    def signal_pins(name):
        return [(pin, info) for pin, info in sorted(cells[placed[name][0]]["pins"].items())
                if info["use"] not in ("POWER", "GROUND")]

    # Sort out the spares that an ECO left half done. A used spare's logic, clock and
    # scan nets are for the equivalence and timing checks to judge, not this one.
    half_done = set()
    if args.eco:
        for name in sorted(used):
            inputs = [(pin, net_of.get((name, pin))) for pin, info in signal_pins(name) if info["direction"] == "INPUT"]
            outputs = [(pin, net_of.get((name, pin))) for pin, info in signal_pins(name) if info["direction"] == "OUTPUT"]
            loaded = [(pin, net) for pin, net in outputs if net is not None and len(net["pins"]) > 1]
            off_tie = [(pin, net) for pin, net in inputs if net is not None and id(net) not in tie_nets]
            for pin, net in inputs:
                if net is None:
                    faults.add("inputs", f"{name}/{pin} is open")
                    half_done.add(name)
            if not loaded:
                for pin, net in off_tie:
                    faults.add("inputs", f"{name}/{pin} is on {net['name']}, off its tie net, and every output "
                                         f"of {name} is open")
                half_done.add(name)
            elif not off_tie:
                for pin, net in loaded:
                    faults.add("outputs", f"{name}/{pin} drives {len(net['pins']) - 1} pins on {net['name']} "
                                          f"with every input tied")
                half_done.add(name)
        used -= half_done

    # Measure the cover of every logic cell by every type of the mix. On an ECO layout
    # only the free spares count, and the cover is a figure, since the 30 um rule
    # holds for the base layout alone.
    if args.eco:
        for name in used:
            logic[name] = centre(cells, *placed[name])
    names = sorted(logic)
    points = [logic[name] for name in names]
    near = [index for index, name in enumerate(names) if name.startswith(f"{args.near}.")]
    candidates = sorted(free) if args.eco else sorted(spares)
    missing = {}
    worst = (0.0, None, None)
    figures = []
    for master in mix:
        spots = [centre(cells, *placed[name]) for name in candidates
                 if placed[name][0] == master and placed[name][1] is not None]
        distances = nearest(points, spots, cover)
        beyond = [index for index, distance in enumerate(distances) if distance > cover]
        for index in beyond:
            missing.setdefault(names[index], []).append(master)
        far = max(range(len(distances)), key=distances.__getitem__, default=None)
        if far is not None and distances[far] > worst[0]:
            worst = (distances[far], names[far], master)
        near_worst = max((distances[index] for index in near), default=0.0)
        figures.append((master, len(spots), distances[far] if far is not None else 0.0, len(beyond), near_worst,
                        sum(1 for index in near if distances[index] > cover)))
    if args.eco:
        print(f"check_spare_cells: cover by the free spares, a figure against the base layout's {cover:g} um, "
              f"over {len(points)} logic cells and used spares, {len(near)} of them named {args.near}.*")
        print(f"check_spare_cells:   {'type':<10}{'free':>6}{'worst um':>10}{'beyond':>8}"
              f"{f'{args.near} worst um':>16}{'beyond':>8}")
        for master, count, far, beyond, near_worst, near_beyond in figures:
            print(f"check_spare_cells:   {short(master):<10}{count:>6}{far:>10.2f}{beyond:>8}"
                  f"{near_worst:>16.2f}{near_beyond:>8}")
        for master, _, _, _, near_worst, near_beyond in figures:
            if near_beyond:
                print(f"check_spare_cells: {short(master)} no longer reaches every {args.near} cell within "
                      f"{cover:g} um: {near_beyond} cells beyond it, worst {near_worst:.2f} um")
        if not any(figure[5] for figure in figures):
            print(f"check_spare_cells: every type still reaches every {args.near} cell within {cover:g} um")
    else:
        if worst[0] == float("inf"):
            print(f"check_spare_cells: worst cover unbounded, the layout holds no {short(worst[2])} spare")
        elif worst[1]:
            print(f"check_spare_cells: worst cover {worst[0]:.2f} um, from {worst[1]} to its nearest "
                  f"{short(worst[2])}, limit {cover:g} um")
        print(f"check_spare_cells: logic cells without every spare type within {cover:g} um: {len(missing)}",
              flush=True)
        for name in sorted(missing, key=lambda name: logic[name])[:20]:
            x, y = logic[name]
            kinds = "every type" if len(missing[name]) == len(mix) else " ".join(short(master) for master in missing[name])
            print(f"check_spare_cells:   {name} at ({x:.2f} {y:.2f}) lacks {kinds}")

    # List the used spares
    if args.eco:
        print(f"check_spare_cells: free spares {len(free)}, used spares {len(used)}, "
              f"neither free nor used {len(half_done)}", flush=True)
        for name in sorted(used, key=lambda name: (spares[name], name)):
            pins = " ".join(f"{pin}={net_of[(name, pin)]['name']}" for pin, _ in signal_pins(name)
                            if (name, pin) in net_of)
            print(f"check_spare_cells:   used {name} ({short(placed[name][0])}): {pins}")
    checked_spares = sorted(free) if args.eco else sorted(spares)

    # Check every spare pin
    checked, tied = set(), set()
    for name in checked_spares:
        master = placed[name][0]
        for pin, info in signal_pins(name):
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
    for name in sorted(spares):
        master = placed[name][0]
        for pin in sorted(connected.get(name, set()) - set(cells[master]["pins"])):
            faults.add("nets", f"{name} has no pin {pin} in the LEF of {master}")

    # Check every tie cell
    for name in sorted(ties):
        for pin, info in cells[placed[name][0]]["pins"].items():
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
            if not args.eco or name not in used:
                faults.add("scan", f"{name} is listed in {args.chains}")
        print(f"check_spare_cells: chains in {args.chains} {len(chain_names) // 2}, spare names among their ends "
              f"{len(listed)}")

    print(f"check_spare_cells: nets on spare pins {len(checked)}, "
          f"faults found {sum(len(found) for found in faults.kinds.values())}", flush=True)
    summary = [f"uncovered cells {len(missing)}"] if missing and not args.eco else []
    summary += [f"{kind} {len(found)}" for kind, found in faults.kinds.items()]
    if summary:
        print(f"check_spare_cells: FAIL ({', '.join(summary)})")
        return 1
    print("check_spare_cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
