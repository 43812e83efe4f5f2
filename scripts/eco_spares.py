#!/usr/bin/env python3
"""Metal-only ECO from spare cells"""

import argparse
import json
import re
import sys
from collections import defaultdict
from itertools import combinations

sys.path.insert(0, __import__("os").path.dirname(__file__))
from check_floorplan import components, read_lefs, sections  # noqa: E402
from eco_netlist import (Netlist, Simulation, fail, macro_outputs, python_function, read_liberty,  # noqa: E402
                         verilog_function)

parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
cone_command = commands.add_parser("cone", help="the logic that the patch adds, cut at nets the layout has")
cone_command.add_argument("--layout", required=True, help="netlist of the release's final layout")
cone_command.add_argument("--patched", required=True, help="synthesized netlist of the patched copy")
cone_command.add_argument("--changed", required=True, help="register inputs whose function changed, a 'cell pin' a line")
cone_command.add_argument("--liberty", nargs="+", required=True)
cone_command.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
cone_command.add_argument("--hold", nargs="*", default=[], help="input ports held in functional operation, PORT=VALUE")
cone_command.add_argument("--width", type=int, default=32768, help="random patterns")
cone_command.add_argument("--cone", required=True, help="Verilog module of the new logic, for mapping")
cone_command.add_argument("--cuts", required=True, help="the cone's inputs and outputs, as JSON")
cone_command.add_argument("--report", required=True)
assign_command = commands.add_parser("assign", help="the mapped cone on the nearest free spares")
assign_command.add_argument("--layout", required=True)
assign_command.add_argument("--def", dest="def_file", required=True, help="DEF of the release's final layout")
assign_command.add_argument("--liberty", nargs="+", required=True)
assign_command.add_argument("--lef", nargs="+", required=True)
assign_command.add_argument("--cuts", required=True)
assign_command.add_argument("--mapped", required=True, help="the cone mapped to the spare types")
assign_command.add_argument("--chains", required=True, help="scan_chains.txt of the release")
assign_command.add_argument("--anchor", required=True, help="register whose clock and place the new flops take")
assign_command.add_argument("--edits", required=True, help="connection edits for the layout session, as JSON")
assign_command.add_argument("--chains-out", required=True, help="scan_chains.txt with the new flops")
assign_command.add_argument("--report", required=True)
assign_command.add_argument("--flop-buffer", help="spare buffer type between a new flop and the logic it feeds")
assign_command.add_argument("--crossing-buffers", nargs="*", default=[],
                            help="FROM:TO:COUNT, spare buffers in series on an input from a register of clock FROM "
                                 "that reaches a register of clock TO")
types_command = commands.add_parser("types", help="the spare types left for the next mapping")
types_command.add_argument("--def", dest="def_file", required=True)
types_command.add_argument("--mapped", required=True)
types_command.add_argument("--anchor", required=True)
types_command.add_argument("--groups", type=int, default=2, help="groups nearest the anchor that must hold the cone")
types_command.add_argument("--types", nargs="+", required=True)
args = parser.parse_args()

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def log(message, report=None):
    print(f"eco_spares: {message}")
    if report is not None:
        report.append(message)


def read_changed(path):
    changed = []
    for line in open(path):
        words = line.split()
        if words:
            if len(words) != 2:
                fail(f"{path}: unparsed line '{line.strip()}'")
            changed.append((words[0], words[1]))
    if not changed:
        fail(f"{path} lists no changed register input")
    return changed


# Cone

def cone():
    report = []
    library = read_liberty(args.liberty)
    cells = read_lefs(args.lef)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    layout = Netlist(args.layout, library)
    patched = Netlist(args.patched, library)
    log(f"{len(layout.cells)} cells in the layout netlist, {len(patched.cells)} in the patched netlist", report)
    changed = read_changed(args.changed)

    layout_values = Simulation(layout, args.width, 1, held, macro_outputs(layout, cells)).run()
    patched_values = Simulation(patched, args.width, 1, held, macro_outputs(patched, cells)).run()
    mask = (1 << args.width) - 1
    log(f"{args.width} random patterns on {len(layout_values)} layout nets and {len(patched_values)} patched nets", report)

    # Layout nets by value, either polarity; a net that holds one value over every pattern is left out
    by_value = defaultdict(list)
    spare = re.compile(r"^spare_")
    for net, value in layout_values.items():
        driver = layout.drivers.get(net)
        if value in (0, mask) or net.startswith("1'b"):
            continue
        if driver and spare.match(driver[0]):
            continue
        by_value[value].append((net, False))
        by_value[~value & mask].append((net, True))

    new_registers = patched.registers() - layout.registers()
    changed_names = {name for name, _ in changed}
    for name in new_registers:
        if name not in changed_names:
            fail(f"{name} is a new register, and the list of changed inputs leaves it out")
    for name, pin in changed:
        if name not in patched.cells:
            fail(f"{name} is not in the patched netlist")
        if name not in layout.cells and name not in new_registers:
            fail(f"{name} is not in the layout netlist")
    log(f"{len(changed)} changed register inputs, {len(new_registers)} of them of new registers: "
        + ", ".join(sorted(new_registers)), report)

    # Walk each changed input back to nets that the layout holds
    cuts = {}
    gates = {}
    constants = {}

    def walk(net):
        if net in cuts or net in gates or net in constants:
            return
        value = patched_values.get(net)
        if value is None:
            fail(f"patched net {net} has no value")
        driver = patched.drivers.get(net)
        if driver and driver[0] in new_registers:
            cuts[net] = {"new_register": driver[0], "pin": driver[1]}
            return
        if value in (0, mask):
            constants[net] = 1 if value == mask else 0
            return
        if value in by_value:
            cuts[net] = {"candidates": [{"net": layout_net, "inverted": inverted}
                                        for layout_net, inverted in by_value[value]]}
            return
        if driver is None:
            fail(f"patched net {net} has no driver and no match in the layout")
        master, pins = patched.cells[driver[0]]
        if patched.is_register(master) or master not in library:
            fail(f"patched net {net} comes from {driver[0]} ({master}), which the layout does not match")
        gates[net] = (driver[0], master, driver[1])
        for pin, input_net in pins.items():
            if pin not in library[master]["outputs"] and input_net is not None:
                walk(input_net)

    outputs = []
    for name, pin in changed:
        master, pins = patched.cells[name]
        net = pins.get(pin)
        if net is None:
            fail(f"{name}/{pin} is open in the patched netlist")
        outputs.append({"register": name, "pin": pin, "net": net, "new": name in new_registers})

    # For a changed register of the release, look for a net of its old cone whose loads
    # in that cone, fed a small function of the net and of the new signals, give the new
    # input. Else the patched cone is mapped from its cut.
    substitutions = {}
    for output in outputs:
        if output["new"]:
            continue
        found = substitute(layout, patched, library, layout_values, patched_values, mask, output, new_registers, by_value, report)
        if found:
            substitutions[output["register"]] = found
    pool = observability_pool(layout, library, layout_values, patched, patched_values, new_registers, outputs, mask)
    for output in outputs:
        if output["register"] not in substitutions:
            if output["new"]:
                walk_observable(patched, library, patched_values, mask, output["net"], by_value, pool,
                                new_registers, cuts, gates, constants, report)
            else:
                walk(output["net"])
    log(f"the new logic has {len(gates)} patched gates between {len(cuts)} cut nets, and "
        f"{len(substitutions)} of {len(outputs)} register inputs take a substitution", report)

    # The module for mapping
    names = {}
    lines = ["module eco_cone ("]
    ports = []
    inputs = []
    port_of = {}

    def signal_port(key, entry):
        """One input port for each signal, however many cuts meet it"""
        if key not in port_of:
            port = f"cut_{len(inputs)}"
            port_of[key] = port
            ports.append(f"  input  {port}")
            inputs.append(dict(entry, port=port))
        return port_of[key]

    for net in sorted(cuts):
        entry = dict(cuts[net])
        invert = entry.pop("invert", False)
        if "new_register" in entry:
            port = signal_port("new:" + entry["new_register"], {"new_register": entry["new_register"], "pin": entry["pin"]})
        else:
            plain = [c for c in entry["candidates"] if not c["inverted"]]
            if not plain:
                invert = not invert
                plain = [dict(c, inverted=False) for c in entry["candidates"]]
            if len(plain) == 1:
                port = signal_port("net:" + plain[0]["net"], {"candidates": plain})
            else:
                port = signal_port("patched:" + net, {"candidates": plain, "patched_net": net})
        names[net] = f"(~{port})" if invert else port
    substituted_ports = {}
    for register, found in substitutions.items():
        for signal in found["inputs"]:
            if "new_register" in signal:
                entry = {"new_register": signal["new_register"], "pin": signal["pin"]}
            else:
                entry = {"candidates": [{"net": signal["net"], "inverted": False}]}
            substituted_ports[signal["key"]] = signal_port(signal["key"], entry)
    for index, output in enumerate(outputs):
        ports.append(f"  output out_{index}")
    lines.append(",\n".join(ports))
    lines.append(");")
    for net, value in constants.items():
        names[net] = "1'b1" if value else "1'b0"
    for index, net in enumerate(sorted(gates)):
        names[net] = f"node_{index}"
        lines.append(f"  wire node_{index};")
    for net in sorted(gates):
        name, master, output_pin = gates[net]
        pins = {pin: names[input_net] for pin, input_net in patched.cells[name][1].items()
                if pin not in library[master]["outputs"] and input_net is not None}
        lines.append(f"  assign {names[net]} = {verilog_function(library[master]['outputs'][output_pin], pins)};")
    for index, output in enumerate(outputs):
        found = substitutions.get(output["register"])
        if found:
            variables = [substituted_ports[signal["key"]] for signal in found["inputs"]]
            terms = []
            for minterm, value in enumerate(found["table"]):
                if value:
                    literals = [(variable if (minterm >> bit) & 1 else f"~{variable}")
                                for bit, variable in enumerate(variables)]
                    terms.append("(" + " & ".join(literals) + ")")
            expression = " | ".join(terms) if terms else "1'b0"
            lines.append(f"  assign out_{index} = {expression};")
            output["loads"] = found["loads"]
            output["replaces"] = found["net"]
        else:
            lines.append(f"  assign out_{index} = {names[output['net']]};")
    lines.append("endmodule")
    with open(args.cone, "w") as out:
        out.write("// generated by scripts/eco_spares.py cone\n" + "\n".join(lines) + "\n")

    with open(args.cuts, "w") as out:
        json.dump({"inputs": inputs,
                   "outputs": [dict(output, port=f"out_{index}") for index, output in enumerate(outputs)],
                   "patched_gates": {net: list(gate) for net, gate in gates.items()}}, out, indent=1)
    for net in sorted(cuts):
        entry = cuts[net]
        if "new_register" in entry:
            log(f"  input {names[net]}: {entry['new_register']} {entry['pin']}", report)
        else:
            shown = ", ".join(("~" if c["inverted"] else "") + c["net"] for c in entry["candidates"][:4])
            more = len(entry["candidates"]) - 4
            log(f"  input {names[net]}: {shown}{f' and {more} more' if more > 0 else ''}", report)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    log(f"cone written to {args.cone}")


# Cut by observability

def observability_pool(layout, library, layout_values, patched, patched_values, new_registers, outputs, mask,
                       depth_limit=6):
    """Signals that a new register's cone may be cut at: the new registers' outputs and the
    nets near the other changed registers"""
    pool = []
    for name in sorted(new_registers):
        for pin, net in patched.cells[name][1].items():
            if pin == "QN" and net is not None:
                pool.append(({"new_register": name, "pin": "QN"}, patched_values[net]))
    for output in outputs:
        if output["new"]:
            continue
        frontier = [layout.cells[output["register"]][1][output["pin"]]]
        seen = set(frontier)
        for _ in range(depth_limit):
            following = []
            for net in frontier:
                value = layout_values.get(net)
                if value not in (None, 0, mask):
                    pool.append(({"candidates": [{"net": net, "inverted": False}]}, value))
                driver = layout.drivers.get(net)
                if not driver:
                    continue
                master, pins = layout.cells[driver[0]]
                if master not in library or layout.is_register(master) or master.startswith(("ICG", "TIE")):
                    continue
                for pin, input_net in pins.items():
                    if input_net is not None and pin not in library[master]["outputs"] and input_net not in seen:
                        seen.add(input_net)
                        following.append(input_net)
            frontier = following
    return pool


def walk_observable(patched, library, patched_values, mask, out_net, by_value, pool, new_registers, cuts, gates,
                    constants, report, min_care=16):
    """Cut a new register's cone top down, at layout nets equal to a net of the cone, or
    equal to it wherever it reaches the register's input"""
    order = []
    outputs_of = {}
    seen = set()

    def visit(net):
        driver = patched.drivers.get(net)
        if not driver or driver[0] in seen or driver[0] in new_registers:
            return
        master, pins = patched.cells[driver[0]]
        if master not in library or patched.is_register(master) or master.startswith(("ICG", "TIE")):
            return
        seen.add(driver[0])
        for pin, input_net in pins.items():
            if input_net is not None and pin not in library[master]["outputs"]:
                visit(input_net)
        order.append(driver[0])
        outputs_of[driver[0]] = net

    visit(out_net)
    functions = {name: [(pin, compile(python_function(function), name, "eval"))
                        for pin, function in library[patched.cells[name][0]]["outputs"].items()] for name in order}
    overrides = {}

    def values_with(forced=None, value=None):
        values = dict(overrides)
        if forced is not None:
            values[forced] = value
        for name in order:
            pins = patched.cells[name][1]
            if outputs_of[name] in values:
                continue
            scope = {p: values.get(n, patched_values.get(n, 0)) if n is not None else 0 for p, n in pins.items()}
            for pin, function in functions[name]:
                net = pins.get(pin)
                if net is not None and net not in values:
                    values[net] = eval(function, {}, scope) & mask
        return values

    observed = 0
    queue = [out_net]
    while queue:
        net = queue.pop(0)
        if net in cuts or net in gates or net in constants:
            continue
        current = values_with()
        value = current.get(net, patched_values.get(net))
        driver = patched.drivers.get(net)
        if driver and driver[0] in new_registers:
            cuts[net] = {"new_register": driver[0], "pin": driver[1]}
            continue
        if value in (0, mask):
            constants[net] = 1 if value == mask else 0
            overrides[net] = value
            continue
        if value in by_value:
            cuts[net] = {"candidates": [{"net": layout_net, "inverted": inverted}
                                        for layout_net, inverted in by_value[value]]}
            continue
        care = values_with(net, 0)[out_net] ^ values_with(net, mask)[out_net]
        if net != out_net and bin(care).count("1") >= min_care:
            match = None
            if not value & care:
                constants[net] = 0
                overrides[net] = 0
                observed += 1
                continue
            if not ~value & care & mask:
                constants[net] = 1
                overrides[net] = mask
                observed += 1
                continue
            for entry, signal in pool:
                if not (signal ^ value) & care:
                    match = (dict(entry), signal)
                    break
                if not (~signal ^ value) & care & mask:
                    match = (dict(entry, invert=True), ~signal & mask)
                    break
            if match:
                cuts[net] = match[0]
                overrides[net] = match[1]
                observed += 1
                continue
        if not driver:
            fail(f"patched net {net} has no driver and no match in the layout")
        master, pins = patched.cells[driver[0]]
        if patched.is_register(master) or master not in library:
            fail(f"patched net {net} comes from {driver[0]} ({master}), which the layout does not match")
        gates[net] = (driver[0], master, driver[1])
        print(f"eco_spares:   {net} is built again ({master}, observed in {bin(care).count('1')} patterns)")
        queue.extend(n for p, n in pins.items() if n is not None and p not in library[master]["outputs"])
    log(f"{out_net}: {observed} nets of the cone cut where they reach the register input", report)


# Substitution

def substitute(layout, patched, library, layout_values, patched_values, mask, output, new_registers, by_value, report,
               depth_limit=8, size_limit=3, min_care=256):
    """A net of the register's old cone and a function of it and of the new signals that,
    fed to the net's loads in that cone, gives the patched input. The function passes the
    net through where no pattern decides it."""
    register, pin = output["register"], output["pin"]
    target = patched_values[output["net"]]
    d_net = layout.cells[register][1][pin]

    def combinational(name):
        master = layout.cells[name][0]
        return (master in library and library[master]["outputs"] and not layout.is_register(master)
                and not master.startswith(("ICG", "TIE")))

    # The old cone, with the depth of each net from the register
    depth = {d_net: 0}
    gates = {}
    frontier = [d_net]
    while frontier:
        following = []
        for net in frontier:
            driver = layout.drivers.get(net)
            if not driver or not combinational(driver[0]) or driver[0] in gates:
                continue
            gates[driver[0]] = net
            for input_pin, input_net in layout.cells[driver[0]][1].items():
                if input_pin in library[layout.cells[driver[0]][0]]["outputs"] or input_net is None:
                    continue
                if input_net not in depth:
                    depth[input_net] = depth[net] + 1
                    following.append(input_net)
        frontier = following

    # Gates of the cone in evaluation order
    order = []
    seen = set()

    def visit(name):
        if name in seen:
            return
        seen.add(name)
        for input_pin, input_net in layout.cells[name][1].items():
            driver = layout.drivers.get(input_net) if input_net else None
            if driver and driver[0] in gates and input_pin not in library[layout.cells[name][0]]["outputs"]:
                visit(driver[0])
        order.append(name)

    for name in gates:
        visit(name)
    functions = {}
    for name in order:
        master = layout.cells[name][0]
        functions[name] = [(output_pin, compile(python_function(function), master, "eval"))
                           for output_pin, function in library[master]["outputs"].items()]

    def evaluate(forced, value, downstream):
        values = {forced: value}
        for name in order:
            if name not in downstream:
                continue
            pins = layout.cells[name][1]
            scope = {p: values.get(n, layout_values.get(n, 0)) if n is not None else 0 for p, n in pins.items()}
            for output_pin, function in functions[name]:
                net = pins.get(output_pin)
                if net is not None and net != forced:
                    values[net] = eval(function, {}, scope) & mask
        return values.get(d_net, layout_values.get(d_net, 0))

    # New signals: the new registers and the nets where the patched cone meets the layout
    signals = []
    for name in sorted(new_registers):
        for qn_pin, qn_net in patched.cells[name][1].items():
            if qn_pin == "QN" and qn_net is not None:
                signals.append(({"key": "new:" + name, "new_register": name, "pin": "QN"}, patched_values[qn_net]))
    walked = set()
    stack = [output["net"]]
    while stack:
        net = stack.pop()
        if net in walked:
            continue
        walked.add(net)
        value = patched_values.get(net, 0)
        driver = patched.drivers.get(net)
        if driver and driver[0] in new_registers:
            continue
        if value in (0, mask):
            continue
        if value in by_value:
            plain = [candidate for candidate, inverted in by_value[value] if not inverted]
            if plain:
                signals.append(({"key": "net:" + plain[0], "net": plain[0]}, value))
            continue
        if driver and not patched.is_register(patched.cells[driver[0]][0]) and patched.cells[driver[0]][0] in library:
            master, pins = patched.cells[driver[0]]
            stack.extend(n for p, n in pins.items() if n is not None and p not in library[master]["outputs"])
    unique = {}
    for signal, value in signals:
        unique.setdefault(signal["key"], (signal, value))
    signals = list(unique.values())

    best = None
    for net, net_depth in sorted(depth.items(), key=lambda item: item[1]):
        if net_depth > depth_limit or layout_values.get(net) in (0, mask, None):
            continue
        # the loads of the net in the cone, and every gate that they reach
        if net == d_net:
            loads = [(register, pin)]
            downstream = set()
        else:
            loads = [(name, load_pin) for name, load_pin in layout.loads.get(net, []) if name in gates]
            downstream = set()
            stack = [name for name, _ in loads]
            while stack:
                name = stack.pop()
                if name in downstream:
                    continue
                downstream.add(name)
                stack.extend(load for load, _ in layout.loads.get(gates[name], []) if load in gates)
            exclusive = all(load in downstream or (load, load_pin) == (register, pin)
                            for name in downstream for load, load_pin in layout.loads.get(gates[name], []))
            if not exclusive:
                continue
        low = evaluate(net, 0, downstream)
        high = evaluate(net, mask, downstream)
        care = low ^ high
        if (target ^ low) & ~care & mask:
            continue
        # too few patterns where the net matters would let a wrong function through
        if bin(care).count("1") < min_care:
            continue
        ones = (target ^ low) & care
        zeros = care & ~ones & mask
        variables = [({"key": "net:" + net, "net": net}, layout_values[net])] + [s for s in signals if s[0].get("net") != net]
        for size in range(2, size_limit + 1):
            if best and size > len(best["inputs"]):
                break
            for rest in combinations(range(1, len(variables)), size - 1):
                chosen = (0,) + rest
                table = []
                conflict = False
                for minterm in range(1 << size):
                    region = mask
                    for bit, index in enumerate(chosen):
                        value = variables[index][1]
                        region &= value if (minterm >> bit) & 1 else ~value & mask
                    has_one, has_zero = bool(ones & region), bool(zeros & region)
                    if has_one and has_zero:
                        conflict = True
                        break
                    table.append(1 if has_one else 0 if has_zero else None)
                if conflict:
                    continue
                # fill what no pattern decides with the net itself, or with 0
                filled = []
                for minterm, value in enumerate(table):
                    if value is None:
                        value = minterm & 1
                    filled.append(value)
                replacement = 0
                for minterm, value in enumerate(filled):
                    if value:
                        region = mask
                        for bit, index in enumerate(chosen):
                            signal_value = variables[index][1]
                            region &= signal_value if (minterm >> bit) & 1 else ~signal_value & mask
                        replacement |= region
                if evaluate(net, replacement, downstream) != target:
                    continue
                candidate = {"net": net, "depth": net_depth, "loads": [list(load) for load in loads],
                             "inputs": [variables[index][0] for index in chosen], "table": filled}
                if (best is None or size < len(best["inputs"])
                        or (size == len(best["inputs"]) and net_depth > best["depth"])):
                    best = candidate
                break
    if best:
        shown = ", ".join(signal.get("net", signal.get("new_register", "")) for signal in best["inputs"])
        log(f"{register} {pin}: the loads of {best['net']} (depth {best['depth']}, {len(best['loads'])} pins) "
            f"take a function of {shown}, table {best['table']}", report)
    else:
        log(f"{register} {pin}: no substitution of up to {size_limit} inputs within depth {depth_limit}", report)
    return best


# Types

def types():
    """Bar each type that the mapped cone needs more of than the groups nearest the anchor
    hold, so that the next mapping keeps the cone in those groups"""
    places = read_def_places(args.def_file)
    counts = defaultdict(int)
    for line in open(args.mapped):
        match = re.match(r"\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", line)
        if match:
            counts[match.group(1)] += 1
    master, x, y, _ = places[args.anchor]
    groups = defaultdict(lambda: defaultdict(int))
    centres = defaultdict(list)
    for name, (cell, cell_x, cell_y, _) in places.items():
        match = re.match(r"spare_(g\d+)_", name)
        if match and not cell.startswith("TIE"):
            groups[match.group(1)][cell] += 1
            centres[match.group(1)].append((cell_x, cell_y))
    nearest = sorted(groups, key=lambda group: min(abs(cx - x) + abs(cy - y) for cx, cy in centres[group]))[:args.groups]
    kept = []
    for cell in args.types:
        held = sum(groups[group][cell] for group in nearest)
        if counts.get(cell, 0) > held:
            print(f"eco_spares: the cone takes {counts[cell]} {cell}, and the {args.groups} groups nearest "
                  f"{args.anchor} ({', '.join(nearest)}) hold {held}; the type is barred", file=sys.stderr)
        else:
            kept.append(cell)
    print(" ".join(kept))


# Assignment

def read_def_places(path):
    """Placed cells of a DEF by their netlist names: {name: (master, x, y, orient)} in microns"""
    units, _, _, parts = sections(path)
    return {name.replace("\\", ""): (master, *place)
            for name, (master, place) in components(parts["COMPONENTS"], units).items() if place}


def assign():
    report = []
    library = read_liberty(args.liberty)
    cells_lef = read_lefs(args.lef)
    layout = Netlist(args.layout, library)
    places = read_def_places(args.def_file)
    cuts = json.load(open(args.cuts))
    mapped = Netlist(args.mapped, library)

    def centre(name):
        master, x, y, _ = places[name]
        width, height = cells_lef[master]["size"] if master in cells_lef else (0, 0)
        return (x + width / 2, y + height / 2)

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # Free spares: every input on a tie net and every output open
    tie_nets = {net for net, driver in layout.drivers.items() if layout.cells[driver[0]][0].startswith("TIE")}
    free = defaultdict(list)
    for name, (master, pins) in layout.cells.items():
        if not name.startswith("spare_") or master.startswith("TIE"):
            continue
        outputs = set(library[master]["outputs"]) if master in library else OUTPUT_PINS
        open_outputs = all(pins.get(pin) is None or not layout.loads.get(pins[pin]) for pin in outputs)
        tied = all(net in tie_nets for pin, net in pins.items() if pin not in outputs)
        if open_outputs and tied:
            free[master].append(name)
    log(f"{sum(len(names) for names in free.values())} free spares of {len(free)} types", report)

    anchor = args.anchor
    if anchor not in layout.cells:
        fail(f"the anchor register {anchor} is not in the layout")
    anchor_place = centre(anchor)
    edits = []
    used = []
    new_nets = []

    def new_net():
        name = f"eco_net_{len(new_nets)}"
        new_nets.append(name)
        return name

    def take(master, target):
        if not free.get(master):
            fail(f"no free spare {master} is left")
        best = min(free[master], key=lambda name: distance(centre(name), target))
        free[master].remove(best)
        return best

    # Cut nets: of equal layout nets, the one whose driver is nearest the anchor
    def driver_place(net):
        driver = layout.drivers.get(net)
        if driver:
            return centre(driver[0])
        return anchor_place

    # Of equal layout nets, one that a buffer or inverter drives comes first: a net of
    # a logic gate can match the signal on the patterns simulated alone, and its
    # driver is sized for its own loads
    def buffered(net):
        driver = layout.drivers.get(net)
        return bool(driver) and layout.cells[driver[0]][0].startswith(("BUF", "INV"))

    port_nets = {}
    for entry in cuts["inputs"]:
        if "candidates" in entry:
            plain = [c for c in entry["candidates"] if not c["inverted"]]
            if not plain:
                fail(f"cut {entry['port']} has only inverted matches; the mapping needs an inverter the cone lacks")
            best = min(plain, key=lambda c: (not buffered(c["net"]), distance(driver_place(c["net"]), anchor_place)))
            port_nets[entry["port"]] = best["net"]

    # New registers on spare flops
    flops = {}
    flop_buffers = []
    chain_moves = []
    chains = [line.split() for line in open(args.chains) if line.strip()]
    for entry in cuts["outputs"]:
        if not entry["new"]:
            continue
        register = entry["register"]
        spare = take("SDFHx1_ASAP7_75t_R", anchor_place)
        flops[register] = spare
        used.append((spare, "SDFHx1_ASAP7_75t_R", f"register {register}"))
        output_net = new_net()
        edits.append([spare, "QN", output_net])
        for cut in cuts["inputs"]:
            if cut.get("new_register") == register:
                if cut["pin"] != "QN":
                    fail(f"{register} is read from {cut['pin']}; the spare flop has QN only")
                port_nets[cut["port"]] = output_net
        if args.flop_buffer:
            flop_buffers.append((register, output_net))

        # Clock from the nearest leaf buffer of the anchor's clock
        anchor_clock = layout.cells[anchor][1]["CLK"]
        root = clock_root(layout, anchor_clock)
        leaves = [net for net in clock_leaf_nets(layout) if clock_root(layout, net) == root]
        leaf = min(leaves, key=lambda net: distance(driver_place(net), centre(spare)))
        edits.append([spare, "CLK", leaf])
        log(f"{spare} takes its clock from {leaf}, {distance(driver_place(leaf), centre(spare)):.1f} um away "
            f"(the anchor's clock is {anchor_clock}, root {root})", report)

        # Scan enable and the chain link of the same clock that the flop lengthens least
        domain = [name for name, (master, pins) in layout.cells.items()
                  if master.startswith("SDFH") and not name.startswith("spare_")
                  and clock_root(layout, pins.get("CLK")) == root]
        nearest = min(domain, key=lambda name: distance(centre(name), centre(spare)))
        edits.append([spare, "SE", layout.cells[nearest][1]["SE"]])

        def link_cost(name):
            previous = chain_source(layout, layout.cells[name][1]["SI"])
            if previous is None:
                return float("inf")
            return (distance(centre(previous), centre(spare)) + distance(centre(spare), centre(name))
                    - distance(centre(previous), centre(name)))

        follower = min(domain, key=link_cost)
        si_net = layout.cells[follower][1]["SI"]
        previous = chain_source(layout, si_net)
        edits.append([spare, "SI", si_net])
        edits.append([follower, "SI", output_net])
        chain_moves.append((register, spare, previous, follower))
        log(f"{spare} joins the chain between {previous} and {follower} (+{link_cost(follower):.1f} um of chain)", report)

    # Cone outputs: new flops' D, or the changed register's D pin moves to the new net
    output_nets = {}
    for entry in cuts["outputs"]:
        net = new_net()
        output_nets[entry["port"]] = net
        register = flops.get(entry["register"], entry["register"])
        if entry.get("loads"):
            for instance, pin in entry["loads"]:
                edits.append([instance, pin, net])
                log(f"{instance} {pin} moves from {entry['replaces']} to the new cone, for {register}", report)
        else:
            edits.append([register, entry["pin"], net])
            if not entry["new"]:
                old = layout.cells[register][1][entry["pin"]]
                log(f"{register} {entry['pin']} moves from {old} to the new cone", report)

    # Mapped cells: the nets of the mapped module onto layout nets
    net_map = {}
    for port, net in port_nets.items():
        net_map[port] = net
    for port, net in output_nets.items():
        net_map[port] = net
    cells = []
    for name, (master, pins) in mapped.cells.items():
        if master.startswith("TIE"):
            fail(f"the mapped cone holds a tie cell {name}")
        cells.append((name, master, pins))
    for name, master, pins in cells:
        for pin, net in pins.items():
            if net is not None and net not in net_map:
                driven_by_output = any(net == target for target, _ in mapped.assigns)
                if driven_by_output:
                    continue
                net_map[net] = new_net()
    # A spare flop drives the cone through a spare buffer, and the chain alone itself
    for register, flop_net in flop_buffers:
        buffered_net = new_net()
        cells.append((f"drive_{register}", args.flop_buffer, {"A": f"drive_in_{register}", "Y": f"drive_out_{register}"}))
        net_map[f"drive_in_{register}"] = flop_net
        net_map[f"drive_out_{register}"] = buffered_net
        for port, net in list(port_nets.items()):
            if net == flop_net:
                port_nets[port] = buffered_net
                net_map[port] = buffered_net
        log(f"{register} drives the new logic through a spare {args.flop_buffer}", report)
    for target, source in mapped.assigns:
        # an output port driven straight from an input or another net
        fail(f"the mapped cone joins {target} to {source} by an assignment; map it through a buffer")

    # Delay an input that reaches a register of another clock by spare buffers in
    # series, since the clocks' hold uncertainty exceeds the few gates of the new path
    crossing_counts = {}
    for item in args.crossing_buffers:
        source_name, target_name, count = item.split(":")
        crossing_counts[(source_name, target_name)] = int(count)
    if crossing_counts:
        output_clock = {}
        for entry in cuts["outputs"]:
            register = entry["register"] if entry["register"] in layout.cells else anchor
            output_clock[entry["port"]] = clock_root(layout, layout.cells[register][1].get("CLK"))
        reach = defaultdict(set)
        for name, master, pins in cells:
            outputs = library[master]["outputs"]
            for pin, net in pins.items():
                if pin not in outputs:
                    for out_pin in outputs:
                        if pins.get(out_pin):
                            reach[net].add(pins[out_pin])
        for port, net in sorted(port_nets.items()):
            source = chain_register(layout, net)
            if source is None:
                continue
            source_clock = clock_root(layout, layout.cells[source][1].get("CLK"))
            seen, stack, count = set(), [port], 0
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in output_clock:
                    count = max(count, crossing_counts.get((source_clock, output_clock[current]), 0))
                stack.extend(reach.get(current, ()))
            if not count:
                continue
            previous = net
            for index in range(count):
                following = new_net()
                cells.append((f"delay_{port}_{index}", "BUFx2_ASAP7_75t_R", {"A": f"delay_in_{port}_{index}",
                                                                           "Y": f"delay_out_{port}_{index}"}))
                net_map[f"delay_in_{port}_{index}"] = previous
                net_map[f"delay_out_{port}_{index}"] = following
                previous = following
            for name, master, pins in cells:
                if name.startswith("delay_"):
                    continue
                for pin, mapped_net in pins.items():
                    if mapped_net == port:
                        pins[pin] = f"delay_out_{port}_{count - 1}"
            log(f"{port} ({net}, from {source} on {source_clock}) reaches a register of another clock, "
                f"so {count} spare buffers delay it", report)

    # Places: fixed pins first, then each cell at the mean of what it connects to
    fixed = {}
    for port, net in port_nets.items():
        driver = layout.drivers.get(net)
        if driver:
            fixed.setdefault(net, []).append(centre(driver[0]))
    for entry in cuts["outputs"]:
        register = flops.get(entry["register"], entry["register"])
        for instance, _ in entry.get("loads") or [(register, entry["pin"])]:
            fixed.setdefault(output_nets[entry["port"]], []).append(centre(instance))
    for register, spare in flops.items():
        for instance, pin, net in edits:
            if instance == spare and pin == "QN":
                fixed.setdefault(net, []).append(centre(spare))
    position = {name: anchor_place for name, _, _ in cells}

    def targets(name, pins):
        points = []
        for pin, net in pins.items():
            if net is None:
                continue
            layout_net = net_map[net]
            points.extend(fixed.get(layout_net, []))
            for other, _, other_pins in cells:
                if other != name and layout_net in (net_map.get(n) for n in other_pins.values() if n):
                    points.append(position[other])
        return points

    for _ in range(20):
        for name, master, pins in cells:
            points = targets(name, pins)
            if points:
                position[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Assign the cells with the most fixed pins first
    def fixed_count(item):
        return -sum(len(fixed.get(net_map[net], [])) for net in item[2].values() if net)

    assigned = {}
    for name, master, pins in sorted(cells, key=fixed_count):
        points = targets(name, pins)
        target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) if points else position[name]
        spare = take(master, target)
        assigned[name] = spare
        position[name] = centre(spare)
        used.append((spare, master, f"mapped {name}"))
        outputs = library[master]["outputs"]
        for pin, net in pins.items():
            if net is None:
                fail(f"{name} {pin} is open in the mapped cone")
            edits.append([spare, pin, net_map[net]])
            if pin in outputs:
                fixed.setdefault(net_map[net], []).append(centre(spare))
            else:
                fixed.setdefault(net_map[net], []).append(centre(spare))
        for pin in library[master]["inputs"]:
            if pin not in pins:
                fail(f"{name} {pin} is not connected in the mapped cone")

    # Report each used spare with its distance to the pins it serves
    pins_of_net = defaultdict(list)
    for name, (master, pins) in layout.cells.items():
        for pin, net in pins.items():
            if net is not None:
                pins_of_net[net].append((name, pin))
    edited = {(instance, pin) for instance, pin, _ in edits}
    final_pins = defaultdict(list)
    for net, members in pins_of_net.items():
        for instance, pin in members:
            if (instance, pin) not in edited:
                final_pins[net].append((instance, pin))
    for instance, pin, net in edits:
        final_pins[net].append((instance, pin))
    log("spares used:", report)
    for spare, master, role in used:
        far = 0.0
        served = []
        for instance, pin, net in edits:
            if instance != spare:
                continue
            for other, other_pin in final_pins[net]:
                if other != spare and other in places:
                    served.append(distance(centre(spare), centre(other)))
        if served:
            far = max(served)
        group = re.match(r"spare_(g\d+)_", spare).group(1)
        log(f"  {spare} {master} group {group} ({role}): farthest pin it serves {far:.1f} um", report)

    # Gates of the release whose output now reaches nothing
    for entry in cuts["outputs"]:
        if entry["new"]:
            continue
        moved = entry.get("loads") or [(entry["register"], entry["pin"])]
        for instance, pin in moved:
            old = layout.cells[instance][1][pin]
            remaining = [member for member in final_pins.get(old, []) if layout.drivers.get(old) != member]
            if not remaining:
                driver = layout.drivers.get(old)
                log(f"left open: {driver[0]} ({layout.cells[driver[0]][0]}), whose net {old} fed only "
                    f"{instance} {pin}", report)

    with open(args.edits.rsplit(".", 1)[0] + ".txt", "w") as out:
        for instance, pin, net in edits:
            out.write(f"{instance} {pin} {net}\n")
    with open(args.edits, "w") as out:
        json.dump({"connections": edits, "new_nets": new_nets,
                   "spares": [{"name": spare, "master": master, "role": role} for spare, master, role in used]},
                  out, indent=1)

    # The chain report with each new flop
    with open(args.chains_out, "w") as out:
        for words in chains:
            index, clock, length, first, last = words[:5]
            grown = 0
            for register, spare, previous, follower in chain_moves:
                if chain_contains(layout, first, last, follower):
                    grown += 1
            out.write(f"{int(index):2d} {clock:8s} {int(length) + grown:5d} {first} {last}\n")
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    log(f"{len(edits)} pin connections and {len(new_nets)} new nets written to {args.edits}")


def clock_root(netlist, net):
    """The port at the top of a clock net, through buffers, inverters and clock gates"""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return net
        master, pins = netlist.cells[driver[0]]
        source = pins.get("A") or pins.get("CLK")
        if source is None:
            return net
        net = source
    return net


def driving_cell(netlist, net, wanted):
    """The cell, of those that wanted() accepts by master, whose output reaches a net
    through buffers and inverters"""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        master, pins = netlist.cells[driver[0]]
        if wanted(master):
            return driver[0]
        if master.startswith(("BUF", "INV")):
            net = pins.get("A")
            continue
        return None
    return None


def chain_register(netlist, net):
    """The register whose output reaches a net through buffers and inverters"""
    return driving_cell(netlist, net, netlist.is_register)


def clock_leaf_nets(netlist):
    """Nets from a clock buffer to register clock pins"""
    leaves = set()
    for name, (master, pins) in netlist.cells.items():
        if netlist.is_register(master) and pins.get("CLK"):
            net = pins["CLK"]
            driver = netlist.drivers.get(net)
            if driver and netlist.cells[driver[0]][0].startswith(("BUF", "CKINV", "INV")):
                leaves.add(net)
    return leaves


def chain_source(netlist, net):
    """The flop whose QN drives a scan input, through buffers and inverters"""
    return driving_cell(netlist, net, lambda master: master.startswith("SDFH"))


def chain_contains(netlist, first, last, flop):
    """Whether a chain from first to last passes flop, following QN to the next SI"""
    first = first.replace("\\", "")
    followers = defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        if master.startswith("SDFH") and pins.get("SI"):
            source = chain_source(netlist, pins["SI"])
            if source:
                followers[source].append(name)
    current, steps = first, 0
    while current and steps < 100000:
        if current == flop:
            return True
        nexts = followers.get(current, [])
        current = nexts[0] if nexts else None
        steps += 1
    return False


if args.command == "cone":
    cone()
elif args.command == "types":
    types()
else:
    assign()
