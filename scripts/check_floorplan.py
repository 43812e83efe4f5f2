#!/usr/bin/env python3
"""Floorplan and scan check of the placed layout"""

import argparse
import glob
import os
import re
import sys

SOUTH_ORDER = (
    ["qry_tvalid", "qry_tready", "qry_tlast", "qry_tuser"]
    + [f"qry_tdata[{bit}]" for bit in range(256)]
    + ["tap_valid", "tap_ready"]
    + [f"tap_addr[{bit}]" for bit in range(128)]
    + ["feat_valid", "feat_credit"]
    + [f"feat_data[{bit}]" for bit in range(256)]
    + ["res_tvalid", "res_tready", "res_tlast"]
    + [f"res_tdata[{bit}]" for bit in range(256)]
)
WEST_PATTERN = re.compile(r"^(axil_\w+|core_clk|cfg_clk|core_rst_n|cfg_rst_n|scan_en|scan_in|scan_out|test_mode)(\[\d+\])?$")
MACRO_COUNTS = {"fakeram_256x128": 8, "fakeram_256x64": 4, "fakeram7_256x32": 2,
                "fakeram7_128x64": 1, "fakeregfile_64x64": 1}
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TIE_CELL = re.compile(r"^TIE(LO|HI)")

failures = []


def check(name, passed, detail):
    print(f"check_floorplan: {name:<24} {'ok  ' if passed else 'FAIL'} {detail}", flush=True)
    if not passed:
        failures.append(name)


def read_lefs(source):
    """Size, class and pins (direction, use) of every cell and macro, from a folder of
    LEFs or a list of LEF files."""
    paths = sorted(glob.glob(os.path.join(source, "*.lef"))) if isinstance(source, str) else source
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
                        raise ValueError(f"{name} is defined twice, again in {path}")
                    cells[name] = {"size": (0.0, 0.0), "block": False, "outputs": set(), "pins": {}}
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
                    if words[:2] == ["DIRECTION", "OUTPUT"]:
                        cells[name]["outputs"].add(pin)
                elif not pin and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif not pin and words[:2] == ["CLASS", "BLOCK"]:
                    cells[name]["block"] = True
    return cells


def sections(path):
    """The DEF's die, rows and sections, split into statements."""
    with open(path) as text:
        body = text.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", body)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
    if not units or not die:
        raise ValueError(f"{path} gives no UNITS DISTANCE MICRONS or no DIEAREA")
    units = float(units.group(1))
    die = [float(value) / units for value in die.groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+)", body, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units, y / units + 0.27))
    parts = {}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
        found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", body, re.M | re.S)
        parts[name] = [statement.strip() for statement in found.group(2).split(";")
                       if statement.strip()] if found else []
        if found and int(found.group(1)) != len(parts[name]):
            raise ValueError(f"{path} declares {found.group(1)} {name.lower()} and lists {len(parts[name])}")
    return units, die, rows, parts


def components(statements, units):
    found = {}
    for statement in statements:
        match = re.match(r"- (\S+) (\S+)(?:.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+))?", statement, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            if orient is not None and orient not in ORIENTATIONS:
                raise ValueError(f"component {name} has orientation {orient}")
            place = (int(x) / units, int(y) / units, orient) if x is not None else None
            found[name] = (master, place)
    return found


def nets(statements):
    """Connections and use of every net. Only the words before a net's first property
    are connections, so the wires of a routed DEF are passed over."""
    found = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            raise ValueError(f"net statement {statement[:60]} cannot be read")
        name, pins, index = words[1], [], 2
        while index < len(words) and words[index] != "+":
            if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
                raise ValueError(f"a connection of net {name} cannot be read: {' '.join(words[index:index + 5])}")
            pins.append((words[index + 1], words[index + 2]))
            index += 4
        use = re.search(r"\+ USE (\w+)", statement)
        found[name] = {"pins": pins, "use": use.group(1) if use else None}
    return found


def spare_use(placed, connections, cells):
    """Free and used spares, told apart by their connections: a free spare has every
    input on a tie cell's net and every output open. Tie cells are left out."""
    pins_of, tie_nets = {}, set()
    for name, net in connections.items():
        for instance, pin in net["pins"]:
            if instance == "PIN":
                continue
            pins_of.setdefault(instance, {})[pin] = name
            master = placed[instance][0] if instance in placed else ""
            if TIE_CELL.match(master) and pin in cells[master]["outputs"]:
                tie_nets.add(name)
    free, used = set(), set()
    for name, (master, _) in placed.items():
        if not name.startswith("spare_") or TIE_CELL.match(master):
            continue
        tied, open_outputs = True, True
        for pin, info in cells[master]["pins"].items():
            net = pins_of.get(name, {}).get(pin)
            if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND"):
                tied = tied and net in tie_nets
            elif info["direction"] == "OUTPUT" and net is not None:
                open_outputs = open_outputs and len(connections[net]["pins"]) <= 1
        (free if tied and open_outputs else used).add(name)
    return free, used


def box(cells, master, place):
    width, height = cells[master]["size"]
    x, y, orient = place
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def bank_label(name):
    """Short bank name, such as kbank2 for u_kbank2.u_macro or g_kv_bank[2].u_kbank.u_macro"""
    plain = name.replace("\\", "")
    match = re.search(r"u_([kvsq])bank(\d+)\.", plain)
    if match:
        return f"{match.group(1)}bank{match.group(2)}"
    match = re.search(r"\[(\d+)\]\.u_([kvsq])bank\.", plain)
    return f"{match.group(2)}bank{match.group(1)}" if match else plain


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def floorplan_checks(args, settings, cells, units, die, rows, parts, placed):
    margin = float(settings["CVA_CORE_MARGIN"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # Check the outline
    width, height = die[2] - die[0], die[3] - die[1]
    check("outline", abs(width / height - 2.0) < 0.02,
          f"die {width:.2f} x {height:.2f} um, ratio {width / height:.3f}, long edge south")

    # Check utilization at the floorplan
    _, _, _, floorplan_parts = sections(args.floorplan)
    floorplan = components(floorplan_parts["COMPONENTS"], units)
    area = sum(cells[master]["size"][0] * cells[master]["size"][1]
               for master, _ in floorplan.values() if not master.startswith("TAPCELL"))

    # Count the spares, placed after global placement, as if they stood at the floorplan
    spare_area = sum(cells[master]["size"][0] * cells[master]["size"][1]
                     for name, (master, _) in placed.items() if name.startswith("spare_"))
    target = float(settings["CVA_UTILIZATION"])
    check("utilization", abs((area + spare_area) / core_area - target) < 0.01,
          f"{100 * (area + spare_area) / core_area:.2f} % of the core at the floorplan with {spare_area:.1f} um2 "
          f"of spares ({100 * spare_area / core_area:.2f} %), bar {100 * target:.0f} % within one point")
    placed_area = sum(cells[master]["size"][0] * cells[master]["size"][1] for master, _ in placed.values())
    print(f"check_floorplan: placed utilization {100 * placed_area / core_area:.1f} % with taps and repair buffers")

    # Check the macros
    macros = {name: (master, place) for name, (master, place) in placed.items() if cells[master]["block"]}
    counts = {master: sum(1 for found, _ in macros.values() if found == master) for master in MACRO_COUNTS}
    check("macro count", counts == MACRO_COUNTS, f"{counts}")
    boxes = {name: box(cells, master, place) for name, (master, place) in macros.items()}
    inside = all(b[0] >= core[0] - 1e-3 and b[1] >= core[1] - 1e-3 and b[2] <= core[2] + 1e-3
                 and b[3] <= core[3] + 1e-3 for b in boxes.values())
    check("macros inside core", inside, "every macro within the core")
    orients = {name: place[2] for name, (_, place) in macros.items()}
    check("macro orientation", set(orients.values()) <= {"S", "FS"},
          "R180 (S) or MX (FS), clock and address pins at the south end")
    band = sorted((name for name, (master, _) in macros.items() if master == "fakeram_256x128"),
                  key=lambda name: boxes[name][0])
    flush = all(abs(boxes[name][3] - core[3]) < 0.05 for name in band)
    check("bank band", flush, "key and value banks flush with the north core edge")
    expected = settings.get("CVA_BANK_ORDER", "kbank0 kbank2 vbank0 vbank2 kbank1 kbank3 vbank1 vbank3").split()
    order = [bank_label(name) for name in band]
    pattern = [orients[name] for name in band]
    check("bank groups", order == expected and pattern == ["S", "FS"] * 4,
          f"west to east {' '.join(order)}, orientations {' '.join(pattern)}")
    west = [name for name, (master, _) in macros.items() if master == "fakeram7_256x32"]
    east = [name for name, (master, _) in macros.items() if master == "fakeram_256x64"]
    check("end blocks", all(abs(boxes[name][0] - core[0]) < 0.05 for name in west)
          and max(boxes[name][2] for name in east) > core[2] - 0.05,
          "query banks flush west, score banks flush east")

    # Find the channels between facing pin edges
    blockages = []
    for statement in parts["BLOCKAGES"]:
        if statement.startswith("- PLACEMENT") and "SOFT" not in statement and "PARTIAL" not in statement:
            x1, y1, x2, y2 = (int(value) / units for value in
                              re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement).groups())
            blockages.append((x1, y1, x2, y2))
    channel = float(settings["CVA_CHANNEL"])
    channels = []
    for left, left_box in boxes.items():
        for right, right_box in boxes.items():
            gap = right_box[0] - left_box[2]
            if orients[left] == "S" and orients[right] == "FS" and abs(gap - channel) < 1.0 \
                    and overlap((0, left_box[1], 1, left_box[3]), (0, right_box[1], 1, right_box[3])):
                channels.append((left_box[2], max(left_box[1], right_box[1]), right_box[0],
                                 min(left_box[3], right_box[3])))
    # Merge pairs that share a channel
    merged = {}
    for x1, y1, x2, y2 in channels:
        key = (round(x1, 2), round(x2, 2))
        _, low_y, _, high_y = merged.get(key, (x1, y1, x2, y2))
        merged[key] = (x1, min(low_y, y1), x2, max(high_y, y2))
    channels = [merged[key] for key in sorted(merged)]
    open_channels = [c for c in channels if not any(
        b[0] <= c[0] + 1e-3 and b[2] >= c[2] - 1e-3 and b[1] <= c[1] + 1e-3 and b[3] >= c[3] - 1e-3
        for b in blockages)]
    channel_count = int(settings.get("CVA_CHANNEL_COUNT", "6"))
    check("channels", len(channels) == channel_count and not open_channels,
          f"{len(channels)} channels of {channel} um (bar {channel_count}), {len(open_channels)} without a placement blockage "
          + " ".join(f"({c[0]:.2f} {c[1]:.2f} {c[2]:.2f} {c[3]:.2f})" for c in open_channels))
    intruders = [name for name, (master, place) in placed.items()
                 if place and not cells[master]["block"]
                 and any(overlap(box(cells, master, place), c) for c in channels)]
    check("channel keep-out", not intruders, f"{len(intruders)} cells in the channels {intruders[:3]}")
    row_intruders = [row for row in rows if any(overlap(row, c) for c in channels)]
    check("channel rows", not row_intruders, f"{len(row_intruders)} row segments in the channels")

    # Check pin sides and order
    pins = {}
    for statement in parts["PINS"]:
        match = re.match(r"- (\S+) .*?\+ LAYER (\w+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement, re.S)
        if match and "USE POWER" not in statement and "USE GROUND" not in statement:
            name, layer, x, y = match.groups()
            pins[name] = (layer, int(x) / units, int(y) / units)
    south = [name for name, (_, _, y) in pins.items() if abs(y - die[1]) < 0.5]
    west_pins = [name for name, (_, x, _) in pins.items() if abs(x - die[0]) < 0.5]
    check("pin sides", len(south) + len(west_pins) == len(pins)
          and all(WEST_PATTERN.match(name) for name in west_pins),
          f"{len(south)} south, {len(west_pins)} west, {len(pins) - len(south) - len(west_pins)} elsewhere")
    south_order = sorted(south, key=lambda name: pins[name][1])
    first_wrong = next((index for index, (got, want) in enumerate(zip(south_order, SOUTH_ORDER))
                        if got != want), None)
    check("south pin order", south_order == SOUTH_ORDER,
          "907 pins west to east in the bridge's order" if south_order == SOUTH_ORDER else
          f"position {first_wrong}: {south_order[first_wrong] if first_wrong is not None else '-'}")

    # Check routing layers
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    pin_layers = {layer for layer, _, _ in pins.values()}
    check("routing layers", (low, high) == ("M2", "M7")
          and all(LAYERS.index("M2") <= LAYERS.index(layer) <= LAYERS.index("M7") for layer in pin_layers),
          f"signals on {low} to {high}, pins on {sorted(pin_layers)}")


def scan_checks(settings, cells, parts, placed):
    # Trace the scan chains
    connections = nets(parts["NETS"])
    net_of = {}
    members = {}
    for net, found in connections.items():
        members[net] = found["pins"]
        for inst, pin in members[net]:
            net_of[(inst, pin)] = net

    def is_output(inst, pin):
        return inst != "PIN" and pin in cells[placed[inst][0]]["outputs"]

    def driver(net):
        for inst, pin in members.get(net, []):
            if inst == "PIN" or is_output(inst, pin):
                return inst, pin
        return None

    def loads_through_buffers(net):
        """Input pins and ports that a net reaches through buffers and inverters."""
        found, pending = [], [net]
        while pending:
            for inst, pin in members.get(pending.pop(), []):
                if inst == "PIN":
                    found.append((inst, pin))
                elif not is_output(inst, pin):
                    if re.match(r"(BUF|HB|INV)", placed[inst][0]):
                        if (inst, "Y") in net_of:
                            pending.append(net_of[(inst, "Y")])
                    else:
                        found.append((inst, pin))
        return found

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        while net:
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = placed[source[0]][0]
            if not re.match(r"(BUF|INV|CKINV|HB|ICG)", master):
                return None
            net = net_of.get((source[0], "CLK" if master.startswith("ICG") else "A"))
        return None

    # A used spare flop joins the chains, and a free one must stay off them
    _, used_spares = spare_use(placed, connections, cells)
    spare_flops = {name for name, (master, _) in placed.items()
                   if name.startswith("spare_") and re.match(r"(SDFH|DFF)", master)}
    used_flops = spare_flops & used_spares
    scan_flops = {name for name, (master, _) in placed.items() if master.startswith("SDFH")} - (spare_flops - used_flops)
    plain_flops = {name for name, (master, _) in placed.items() if re.match(r"DFF", master)} - spare_flops
    chain_count = int(settings["CVA_SCAN_CHAINS"])
    visited, on_chain, problems, domains = set(), set(), [], {}
    for index in range(chain_count):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        length, clocks = 0, set()
        while net:
            loads = [(inst, pin) for inst, pin in loads_through_buffers(net)
                     if (inst == "PIN" and pin.startswith("scan_out")) or pin == "SI"]
            if ("PIN", f"scan_out[{index}]") in loads:
                break
            on_chain.update(inst for inst, _ in loads if inst in spare_flops)
            if len(loads) != 1 or loads[0][0] not in scan_flops or loads[0][0] in visited:
                problems.append(f"chain {index} breaks after {length} flops")
                break
            flop = loads[0][0]
            visited.add(flop)
            clocks.add(clock_of(flop))
            length += 1
            net = net_of.get((flop, "QN"))
        domains[index] = (clocks, length)
        if len(clocks) != 1:
            problems.append(f"chain {index} mixes clocks {clocks}")
    for index, (clocks, length) in domains.items():
        print(f"check_floorplan: chain {index:2d} {length:5d} flops on {' '.join(sorted(map(str, clocks)))}")
    check("scan chains", not problems and visited == scan_flops,
          f"{chain_count} chains over {len(visited)} of {len(scan_flops)} scan flops {problems[:3]}")
    check("plain flops", len(plain_flops) == 4 and not plain_flops & visited,
          f"{len(plain_flops)} synchronizer flops stay off the chains")
    free_on_chain = sorted(on_chain - used_flops)
    used_off_chain = sorted(used_flops - visited)
    check("spare flops", not free_on_chain and not used_off_chain,
          f"{len(spare_flops)} spare flops, {len(used_flops)} of them used; free on a chain "
          f"{' '.join(free_on_chain) or 'none'}, used off the chains {' '.join(used_off_chain) or 'none'}")
    cfg_chains = [index for index, (clocks, _) in domains.items() if clocks == {"cfg_clk"}]
    check("cfg_clk chains", len(cfg_chains) >= 1, f"cfg_clk flops on chains {cfg_chains}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", help="DEF of the placed design")
    parser.add_argument("--floorplan", help="DEF of the floorplan, before placement")
    parser.add_argument("--scan", help="DEF whose scan chains alone are checked, such as the routed DEF of a "
                                       "metal-only change, in place of --placed and --floorplan")
    parser.add_argument("--config", action="append",
                        help="settings file, repeated with the later ones overriding (default flow/config.mk)")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef"))
    args = parser.parse_args()
    if (args.placed or args.floorplan) if args.scan else not (args.placed and args.floorplan):
        parser.error("give --placed and --floorplan, or --scan alone")

    settings = {}
    for path in args.config or ["flow/config.mk"]:
        settings.update(re.findall(r"^export (\w+) = (.*)$", open(path).read(), re.M))
    cells = read_lefs(args.lef)
    layout = args.scan or args.placed
    print(f"check_floorplan: reading {layout}", flush=True)
    units, die, rows, parts = sections(layout)
    placed = components(parts["COMPONENTS"], units)
    if not args.scan:
        floorplan_checks(args, settings, cells, units, die, rows, parts, placed)
    scan_checks(settings, cells, parts, placed)
    print(f"check_floorplan: {len(failures)} of the checks failed" if failures else "check_floorplan: all checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
