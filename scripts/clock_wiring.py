#!/usr/bin/env python3
"""Clock wire length by layer and the trunk layer rule"""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import box, components, read_lefs  # noqa: E402

TRUNK_LAYERS = {"M6", "M7"}
CORE_SITE = "asap7sc7p5t"
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")
SINK_CELL = re.compile(r"^(DFF|SDF|fakeram|fakeregfile)")


def read_pins(folder):
    """Longest side of each cell pin's shapes, and the height of the core site"""
    extents = {}
    site_height = None
    for path in glob.glob(os.path.join(folder, "*.lef")):
        with open(path) as text:
            macro = pin = site = None
            shapes = []
            for line in text:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif site and words[0] == "SIZE":
                    if site == CORE_SITE:
                        site_height = float(words[3])
                    site = None
                elif words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "PIN":
                    pin, shapes = words[1], []
                elif macro and pin and words[0] == "RECT":
                    shapes.append([float(value) for value in words[1:5]])
                elif macro and pin and words == ["END", pin]:
                    if shapes:
                        width = max(shape[2] for shape in shapes) - min(shape[0] for shape in shapes)
                        height = max(shape[3] for shape in shapes) - min(shape[1] for shape in shapes)
                        extents[(macro, pin)] = max(width, height)
                    pin = None
                elif macro and words == ["END", macro]:
                    macro = None
    return extents, site_height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef"))
    parser.add_argument("--reach", type=float, default=1.0,
                        help="distance from a cell of the net within which a segment may count as pin access, um")
    args = parser.parse_args()

    print(f"clock_wiring: reading {args.def_file}", flush=True)
    with open(args.def_file) as text:
        body = text.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", body).group(1))
    cells = read_lefs(args.lef)
    extents, site_height = read_pins(args.lef)
    if site_height is None or not extents:
        print(f"clock_wiring: FAIL no core site {CORE_SITE} or no pin shapes in {args.lef}")
        return 1
    statements = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", body, re.M | re.S).group(1).split(";")
    placed = components([statement.strip() for statement in statements], units)
    masters = {name: master for name, (master, _) in placed.items()}
    ports = {name: (int(x) / units, int(y) / units) for name, x, y in re.findall(
        r"^\s+- (\S+) \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
        re.search(r"^PINS \d+ ;(.*?)^END PINS", body, re.M | re.S).group(1), re.M | re.S)}
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", body, re.M | re.S).group(1).split(";")

    # Collect clock nets, sinks and wires
    clock_nets = {}
    for statement in nets:
        if "+ USE CLOCK" not in statement:
            continue
        name = re.match(r"\s*- (\S+)", statement).group(1)
        pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+ ROUTED")[0])
        leaf = any(inst != "PIN" and SINK_CELL.match(masters.get(inst, "")) for inst, _ in pins)
        # Count a segment below the trunk layers as pin access when it starts or ends
        # at a cell or port of the same net and is no longer than the access wire of
        # the net's largest pin: its whole length and one row across.
        reach = args.reach
        missing = [f"{masters[inst]}/{pin}" for inst, pin in pins if inst != "PIN" and (masters[inst], pin) not in extents]
        if missing:
            print(f"clock_wiring: FAIL no pin shapes for {missing[0]} of {name}")
            return 1
        access_length = max([extents[(masters[inst], pin)] for inst, pin in pins if inst != "PIN"] or [0.0]) + site_height
        boxes = [box(cells, masters[inst], placed[inst][1]) for inst, _ in pins if inst != "PIN" and placed[inst][1]]
        boxes += [ports[pin] * 2 for inst, pin in pins if inst == "PIN" and pin in ports]
        near = lambda x, y: any(b[0] - reach <= x <= b[2] + reach and b[1] - reach <= y <= b[3] + reach
                                for b in boxes)
        segments = []
        for route in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            layer = route.split()[0]
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", route)
            x, y = None, None
            for px, py in points:
                nx = x if px == "*" else int(px)
                ny = y if py == "*" else int(py)
                if x is not None:
                    length = (abs(nx - x) + abs(ny - y)) / units
                    access = length <= access_length and (near(x / units, y / units) or near(nx / units, ny / units))
                    ends = (x / units, y / units, nx / units, ny / units)
                    segments.append((layer, length, access, ends))
                x, y = nx, ny
        clock_nets[name] = (leaf, segments)
    if not clock_nets:
        print("clock_wiring: FAIL no net of the DEF is marked as a clock")
        return 1

    # Sum wire length by layer
    totals = {}
    for leaf, segments in clock_nets.values():
        for layer, length, _, _ in segments:
            key = ("leaf" if leaf else "trunk", layer)
            totals[key] = totals.get(key, 0.0) + length
    layers = sorted({layer for _, layer in totals}, key=lambda layer: (len(layer), layer))
    trunk_count = sum(1 for leaf, _ in clock_nets.values() if not leaf)
    print(f"clock_wiring: {trunk_count} trunk nets and {len(clock_nets) - trunk_count} leaf nets")
    print(f"{'layer':<8}{'trunk um':>12}{'leaf um':>12}")
    for layer in layers:
        print(f"{layer:<8}{totals.get(('trunk', layer), 0.0):12.1f}{totals.get(('leaf', layer), 0.0):12.1f}")

    # List trunk segments off M6 and M7
    off_rule = sorted(((name, layer, length, access, ends) for name, (leaf, segments) in clock_nets.items() if not leaf
                       for layer, length, access, ends in segments if layer not in TRUNK_LAYERS and length > 0),
                      key=lambda item: (item[3], -item[2], item[0]))
    stray = [item for item in off_rule if not item[3]]
    trunk_total = sum(length for (kind, _), length in totals.items() if kind == "trunk")
    trunk_on_rule = sum(length for (kind, layer), length in totals.items()
                        if kind == "trunk" and layer in TRUNK_LAYERS)
    share = 100 * trunk_on_rule / trunk_total if trunk_total else 0.0
    print(f"clock_wiring: {share:.1f} % of the trunk wire on M6 and M7, {len(off_rule)} trunk segments off M6 and M7, "
          f"{len(stray)} of them away from the pins of their net")
    if off_rule:
        print(f"{'net':<36}{'layer':<7}{'um':>8}  {'from (um)':<22}{'to (um)':<22}pin access")
    for name, layer, length, access, (x, y, nx, ny) in off_rule:
        print(f"{name:<36}{layer:<7}{length:8.3f}  {f'{x:.3f} {y:.3f}':<22}{f'{nx:.3f} {ny:.3f}':<22}"
              f"{'yes' if access else 'no'}")
    if stray or not trunk_total:
        print("clock_wiring: FAIL the trunks leave M6 and M7 beyond pin access")
        return 1
    print("clock_wiring: every trunk segment, pin access aside, is on M6 or M7")
    return 0


if __name__ == "__main__":
    sys.exit(main())
