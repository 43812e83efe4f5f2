#!/usr/bin/env python3
"""Splice rerouted nets into an ECO's connection DEF"""

import argparse
import collections
import re
import sys

ROUTING = re.compile(r"\s\+\s(ROUTED|FIXED|COVER|NOSHIELD)\s")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class DefError(Exception):
    pass


def read_def(path):
    """Lines of a DEF, with the statements of its VIAS, SPECIALNETS and NETS sections"""
    with open(path) as text:
        lines = text.read().splitlines()
    design = {"path": path, "lines": lines, "sections": {}}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words and words[0] in ("VIAS", "SPECIALNETS", "NETS", "COMPONENTS", "PINS"):
            name = words[0]
            end = index + 1
            while not lines[end].startswith(f"END {name}"):
                end += 1
            statements = collections.OrderedDict()
            body = []
            for line in lines[index + 1:end]:
                if line.lstrip().startswith("- ") and body:
                    raise DefError(f"{path}: a statement in {name} before line '{line[:60]}' has no end")
                body.append(line)
                if line.rstrip().endswith(";"):
                    key = body[0].split()[1]
                    if key in statements:
                        raise DefError(f"{path}: {name} holds {key} twice")
                    statements[key] = body
                    body = []
            if body:
                raise DefError(f"{path}: the last statement of {name} has no end")
            design["sections"][name] = {"start": index, "end": end, "statements": statements}
            index = end
        index += 1
    for name in ("VIAS", "NETS", "SPECIALNETS"):
        if name not in design["sections"]:
            raise DefError(f"{path}: no {name} section")
    return design


def split_net(body):
    """A net's statement as its head (name, connections, properties) and its routing"""
    text = "\n".join(body)
    match = ROUTING.search(text)
    if not match:
        return text.rstrip()[:-1].rstrip(), ""
    return text[:match.start()].rstrip(), text[match.start():].strip()[:-1].rstrip()


def connections(head):
    return sorted(CONNECTION.findall(head.partition(" + ")[0]))


def read_lef_vias(path):
    """Layers of each via that the technology LEF defines"""
    vias = {}
    name = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = []
            elif name and words[:1] == ["LAYER"]:
                vias[name].append(words[1].rstrip(";"))
            elif name and words[:2] == ["END", name]:
                name = None
    return vias


def def_via_layers(body):
    text = " ".join(body)
    match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    if match:
        return list(match.groups())
    return list(dict.fromkeys(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", text)))


def parse_routing(routing, via_layers, metals):
    """Shapes of a routing text as (layer, kind, key) and wire lengths by layer"""
    tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
    shapes = []
    length = collections.Counter()
    index = 0
    layer = None
    rule = ""
    point = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("+", ";"):
            index += 1
            continue
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[index + 1]
            if layer not in metals:
                raise DefError(f"unknown routing layer {layer}")
            index += 2
            rule = ""
            point = None
            continue
        if token == "NOSHIELD":
            raise DefError("shield wiring is not handled")
        if token == "TAPER":
            rule = "TAPER"
            index += 1
            continue
        if token in ("TAPERRULE", "STYLE", "MASK"):
            rule += f" {token} {tokens[index + 1]}"
            index += 2
            continue
        if token == "VIRTUAL":
            index += 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"bad point {' '.join(values)}")
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = values[2] if len(values) == 3 else ""
            if point is not None:
                ends = tuple(sorted([point[:2], (x, y)]))
                shapes.append((layer, "wire", (ends, point[2], extension, rule)))
                length[layer] += abs(x - point[0]) + abs(y - point[1])
            point = (x, y, extension)
            index = close + 1
            continue
        if token == "RECT":
            close = tokens.index(")", index)
            offsets = [int(value) for value in tokens[index + 2:close]]
            if point is None or len(offsets) != 4:
                raise DefError("RECT without a point")
            shapes.append((layer, "wire", ("rect", point[0], point[1], tuple(offsets))))
            index = close + 1
            continue
        if token in via_layers:
            if point is None:
                raise DefError(f"via {token} without a point")
            layers = via_layers[token]
            for via_layer in layers:
                shapes.append((via_layer, "via", (token, point[0], point[1])))
            others = [name for name in layers if name in metals and name != layer]
            if layer not in layers or len(others) != 1:
                raise DefError(f"via {token} does not join {layer} to one other layer")
            layer = others[0]
            index += 1
            if index < len(tokens) and tokens[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
            continue
        raise DefError(f"unparsed routing word '{token}'")
    return shapes, length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("connection", help="DEF with the new connections, the changed nets without wiring")
    parser.add_argument("routed", help="DEF of the routing session")
    parser.add_argument("nets", help="file with one rerouted net a line")
    parser.add_argument("start", help="final DEF of the release that the ECO starts from")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--held", default="M8 M9 V7 V8", help="layers that must keep every shape")
    parser.add_argument("--out", required=True, help="final DEF")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    faults = []
    lines = []

    def note(text):
        lines.append(text)
        print(f"eco_splice: {text}")

    with open(args.nets) as text:
        listed = list(dict.fromkeys(line.strip() for line in text if line.strip() and not line.startswith("#")))
    if not listed:
        raise DefError(f"{args.nets} lists no net")
    listed_set = set(listed)

    print(f"eco_splice: reading {args.start}, {args.connection} and {args.routed}")
    start = read_def(args.start)
    connection = read_def(args.connection)
    routed = read_def(args.routed)

    # Collect the via layers of the technology and of each DEF
    lef_vias = read_lef_vias(args.tech_lef)
    metals = set()
    with open(args.tech_lef) as text:
        layer = None
        for line in text:
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer and words[:2] == ["TYPE", "ROUTING"]:
                metals.add(layer)
    via_layers = dict(lef_vias)
    for design in (start, connection, routed):
        for name, body in design["sections"]["VIAS"]["statements"].items():
            layers = def_via_layers(body)
            if name in via_layers and name not in lef_vias and via_layers[name] != layers:
                raise DefError(f"via {name} has other layers in {design['path']}")
            via_layers[name] = layers

    # Take each listed net's routing from the routing session
    connection_nets = connection["sections"]["NETS"]["statements"]
    routed_nets = routed["sections"]["NETS"]["statements"]
    spliced = {}
    used_vias = set()
    for name in listed:
        if name not in connection_nets:
            faults.append(f"listed net {name} is not in the connection DEF")
            continue
        if name not in routed_nets:
            faults.append(f"listed net {name} is not a routed net of the routing session")
            continue
        head, old_routing = split_net(connection_nets[name])
        if old_routing:
            faults.append(f"listed net {name} comes with wiring in the connection DEF")
        routed_head, routing = split_net(routed_nets[name])
        if connections(head) != connections(routed_head):
            faults.append(f"listed net {name} has other connections in the routing session")
        if not routing and len(connections(head)) > 1:
            faults.append(f"listed net {name} has no wiring in the routing session")
        for token in routing.split():
            if token in via_layers and token not in lef_vias:
                used_vias.add(token)
        spliced[name] = head.split("\n") + (["      " + routing] if routing else [])
        spliced[name][-1] += " ;"

    # Copy via definitions that only the routing session has
    connection_vias = connection["sections"]["VIAS"]["statements"]
    routed_vias = routed["sections"]["VIAS"]["statements"]
    new_vias = collections.OrderedDict()
    for name in sorted(used_vias):
        if name in connection_vias:
            if routed_vias.get(name, connection_vias[name]) != connection_vias[name]:
                faults.append(f"via {name} differs between the connection DEF and the routing session")
            continue
        new_vias[name] = routed_vias[name]

    # Write the final DEF
    out = []
    vias = connection["sections"]["VIAS"]
    nets = connection["sections"]["NETS"]
    for number, line in enumerate(connection["lines"]):
        if number == vias["start"]:
            out.append(f"VIAS {len(vias['statements']) + len(new_vias)} ;")
        elif number == vias["end"]:
            for body in new_vias.values():
                out.extend(body)
            out.append(line)
        elif number == nets["start"]:
            out.append(line)
            for name, body in nets["statements"].items():
                out.extend(spliced.get(name, body))
        elif nets["start"] < number < nets["end"]:
            continue
        else:
            out.append(line)
    with open(args.out, "w") as text:
        text.write("\n".join(out) + "\n")
    print(f"eco_splice: wrote {args.out}")
    final = read_def(args.out)

    # Hold every other line of the start DEF: header, cells, pins, special nets, nets
    def outside(design):
        skip = set()
        for name in ("VIAS", "NETS"):
            section = design["sections"][name]
            skip.update(range(section["start"], section["end"] + 1))
        return [line for number, line in enumerate(design["lines"]) if number not in skip]

    start_rest = outside(start)
    final_rest = outside(final)
    if start_rest != final_rest:
        for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
            old = start["sections"][section]["statements"]
            new = final["sections"][section]["statements"]
            for name in sorted(set(old) | set(new)):
                if old.get(name) != new.get(name):
                    faults.append(f"{section.lower()} statement {name} differs from the start DEF")
        if not faults:
            number = next(index for index, (old, new) in enumerate(zip(start_rest + [""], final_rest + [""]))
                          if old != new)
            faults.append(f"the DEF outside its nets and vias differs from the start DEF at '{start_rest[number][:60]}'"
                          if number < len(start_rest) else "the final DEF has lines that the start DEF lacks")
    start_vias = start["sections"]["VIAS"]["statements"]
    final_vias = final["sections"]["VIAS"]["statements"]
    for name, body in start_vias.items():
        if final_vias.get(name) != body:
            faults.append(f"via {name} differs from the start DEF")

    start_nets = start["sections"]["NETS"]["statements"]
    final_nets = final["sections"]["NETS"]["statements"]
    # A net that is not listed may only differ where the change left it one pin or
    # none, and then without wiring
    final_pins = {pin for body in final_nets.values() for pin in connections(split_net(body)[0])}
    held = 0
    differing = []
    lone = []
    dropped = []
    for name, body in start_nets.items():
        if name in listed_set:
            continue
        if name not in final_nets:
            lost = [f"{inst}/{pin}" for inst, pin in connections(split_net(body)[0]) if (inst, pin) not in final_pins]
            if lost:
                faults.append(f"net {name} is not listed and is missing from the final DEF with pins"
                              f" on no other net: {' '.join(lost)}")
            else:
                dropped.append(name)
            differing.append(name)
        elif final_nets[name] != body:
            head, routing = split_net(final_nets[name])
            if len(connections(head)) <= 1 and not routing and connections(head) != connections(split_net(body)[0]):
                lone.append(name)
            else:
                faults.append(f"net {name} is not listed and differs from the start DEF")
            differing.append(name)
        else:
            held += 1
    for name in final_nets:
        if name not in start_nets and name not in listed_set:
            head, routing = split_net(final_nets[name])
            if len(connections(head)) <= 1 and not routing:
                lone.append(name)
            else:
                faults.append(f"net {name} is new and not listed")
    note(f"{held} nets not listed and {len(start['sections']['SPECIALNETS']['statements'])} special nets"
         f" are as in the start DEF" + ("" if not faults else ", apart from the faults below"))
    note(f"{len(lone)} nets left with one pin or none and no wiring: {' '.join(lone) if lone else 'none'}")
    note(f"{len(dropped)} nets removed, their pins on other nets: {' '.join(dropped) if dropped else 'none'}")

    # Count the shapes that differ, by layer, and the listed nets' wire length
    removed = collections.Counter()
    added = collections.Counter()
    before = collections.Counter()
    after = collections.Counter()
    rerouted = []
    for name in listed + differing:
        old_shapes, old_length = ([], collections.Counter())
        if name in start_nets:
            old_shapes, old_length = parse_routing(split_net(start_nets[name])[1], via_layers, metals)
        new_shapes, new_length = ([], collections.Counter())
        if name in final_nets:
            new_shapes, new_length = parse_routing(split_net(final_nets[name])[1], via_layers, metals)
        old_count = collections.Counter(old_shapes)
        new_count = collections.Counter(new_shapes)
        for shape, count in (old_count - new_count).items():
            removed[shape[:2]] += count
        for shape, count in (new_count - old_count).items():
            added[shape[:2]] += count
        if name not in listed_set:
            continue
        before.update(old_length)
        after.update(new_length)
        pins = len(connections(split_net(final_nets[name])[0])) if name in final_nets else 0
        state = "new" if name not in start_nets else "changed"
        rerouted.append((name, state, pins, sum(old_length.values()) / 1000, sum(new_length.values()) / 1000))

    note(f"{len(rerouted)} nets rerouted")
    lines.append("")
    lines.append(f"{'net':40s} {'state':8s} {'pins':>5s} {'before um':>10s} {'after um':>10s}")
    for name, state, pins, old, new in rerouted:
        lines.append(f"{name:40s} {state:8s} {pins:5d} {old:10.3f} {new:10.3f}")

    def layer_order(name):
        match = re.match(r"([A-Za-z]+)(\d+)$", name)
        return (int(match.group(2)), match.group(1) != "M") if match else (99, True)

    touched = sorted({layer for layer, _ in list(removed) + list(added)}, key=layer_order)
    lines.append("")
    lines.append("Shapes of the nets that differ from the start DEF, by mask (special nets, cells and pins are")
    lines.append("compared as text above and are not counted here)")
    lines.append(f"{'mask':6s} {'wires removed':>14s} {'wires added':>12s} {'vias removed':>13s} {'vias added':>11s}")
    for layer in touched:
        lines.append(f"{layer:6s} {removed[(layer, 'wire')]:14d} {added[(layer, 'wire')]:12d}"
                     f" {removed[(layer, 'via')]:13d} {added[(layer, 'via')]:11d}")
    lines.append("")
    note(f"masks touched: {' '.join(touched) if touched else 'none'}")
    for layer in args.held.split():
        if layer in touched:
            faults.append(f"held layer {layer} has shapes that differ from the start DEF")
    note(f"held layers unchanged: {args.held}" if not any(layer in touched for layer in args.held.split())
         else f"held layers changed: {' '.join(layer for layer in args.held.split() if layer in touched)}")
    if removed[("M1", "wire")] or added[("M1", "wire")]:
        note(f"M1 wiring changed: {removed[('M1', 'wire')]} wires removed, {added[('M1', 'wire')]} added")
    elif "M1" in touched:
        note("M1 differs only by the bottom shapes of V1 vias at the pins; no M1 wire was added or removed")
    note(f"via definitions added: {' '.join(new_vias) if new_vias else 'none'}")

    lines.append("")
    lines.append("Wire length of the listed nets by layer, um")
    lines.append(f"{'layer':6s} {'before':>10s} {'after':>10s}")
    for layer in sorted(set(before) | set(after), key=layer_order):
        lines.append(f"{layer:6s} {before[layer] / 1000:10.3f} {after[layer] / 1000:10.3f}")
    lines.append(f"{'total':6s} {sum(before.values()) / 1000:10.3f} {sum(after.values()) / 1000:10.3f}")

    for fault in faults:
        note(f"fault: {fault}")
    note("splice check " + ("fail" if faults else "pass"))
    with open(args.report, "w") as text:
        text.write("\n".join(lines) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (DefError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"eco_splice: fail: {error}")
        sys.exit(1)
