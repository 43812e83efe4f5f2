#!/usr/bin/env python3
"""Picture of a metal-only ECO, as SVG"""

import argparse
import collections
import glob
import json
import os
import re
import sys
from html import escape

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import ORIENTATIONS, box, components, nets, read_lefs, sections, spare_use  # noqa: E402
from eco_picture import SKIP  # noqa: E402
from unit_picture import legend, macro_label  # noqa: E402

BIN = 1.08
SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
METAL = re.compile(r"^M(\d)$")
LAYER_COLORS = {
    "M1": "#8c564b", "M2": "#1f77b4", "M3": "#2ca02c", "M4": "#ff7f0e", "M5": "#9467bd",
    "M6": "#17becf", "M7": "#e377c2", "M8": "#bcbd22", "M9": "#393b79",
}
USED_COLOR = "#e01010"
FREE_COLOR = "#e89090"
OLD_COLOR = "#606060"
FONT = 11
STEP = 13
GAP = 6
LABEL_ROOM = 120.0
DETAIL_MARGIN = 0.5


def fail(message):
    print(f"metal_eco_picture: FAIL {message}")
    sys.exit(1)


def read_changes(path):
    """Counts of the change report and its lists of the nets routed again"""
    counts, routed, heading = {}, [], None
    patterns = {
        "cells": re.compile(r"^cells (added|removed|resized|moved)\s+(\d+)$"),
        "nets": re.compile(r"^nets (added|removed)\s+(\d+)$"),
        "routed": re.compile(r"^nets routed again\s+(\d+), of which (\d+) with the same pins$"),
    }
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if line.startswith("nets routed again with "):
                heading = line
                continue
            if not line.startswith(" "):
                heading = None
            if heading and line.strip():
                if not re.match(r"^  \S+$", line):
                    fail(f"{path} line {number} is no net name: {line!r}")
                routed.append(line.strip())
                continue
            for kind, pattern in patterns.items():
                match = pattern.match(line)
                if match and kind == "routed":
                    counts["nets routed again"] = int(match.group(1))
                elif match:
                    counts[f"{kind} {match.group(1)}"] = int(match.group(2))
    wanted = [f"cells {kind}" for kind in ("added", "removed", "resized", "moved")] + \
        ["nets added", "nets removed", "nets routed again"]
    missing = [key for key in wanted if key not in counts]
    if missing:
        fail(f"{path} gives no count of {', '.join(missing)}")
    if len(routed) != counts["nets routed again"] or len(set(routed)) != len(routed):
        fail(f"{path} counts {counts['nets routed again']} nets routed again and lists {len(routed)}")
    return counts, sorted(routed)


def read_spares(report, edits):
    """Used spares with master, group and role, where both records agree"""
    found, listing, heading = {}, False, False
    line_pattern = re.compile(r"^  (spare_\S+) (\S+) group g(\d+) \((.*?)\): ")
    with open(report) as text:
        for number, line in enumerate(text, 1):
            if line.startswith("spares used:"):
                listing = heading = True
            elif listing and line.startswith("  "):
                match = line_pattern.match(line)
                if not match:
                    fail(f"{report} line {number} cannot be read: {line.rstrip()!r}")
                name, master, group, role = match.groups()
                found[name] = (master, group, role)
            else:
                listing = False
    if not heading:
        fail(f"{report} has no list of the spares used")
    with open(edits) as text:
        try:
            record = json.load(text)
        except ValueError as error:
            fail(f"{edits} cannot be read: {error}")
    listed = record.get("spares") if isinstance(record, dict) else None
    if not isinstance(listed, list) or any(not isinstance(entry, dict) or not {"name", "master", "role"} <= set(entry)
                                           for entry in listed):
        fail(f"{edits} has no list of spares with name, master and role")
    from_edits = {entry["name"]: (entry["master"], entry["role"]) for entry in listed}
    differ = sorted(name for name in set(found) | set(from_edits)
                    if name not in found or name not in from_edits
                    or from_edits[name] != (found[name][0], found[name][2]))
    if differ:
        fail(f"{report} and {edits} disagree on the spares {' '.join(differ[:6])}")
    for name, (master, group, _) in found.items():
        match = SPARE.match(name)
        if not match or match.group(1) != group:
            fail(f"spare {name} of group g{group} does not follow spare_g<group>_<cell>_<index>")
    return found


def via_layers(lef_folder, def_paths):
    """Lower and upper metal of every via that the LEFs or the DEFs' VIAS sections define"""
    vias = {}

    # Keep only vias between two metals, so a pad via is passed over
    def add(name, layers):
        metals = sorted(int(METAL.match(layer).group(1)) for layer in set(layers) if METAL.match(layer))
        if len(metals) == 2:
            vias[name] = (f"M{metals[0]}", f"M{metals[1]}")

    for path in sorted(glob.glob(os.path.join(lef_folder, "*.lef"))):
        with open(path) as text:
            name, layers = None, []
            for line in text:
                words = line.replace(";", " ").split()
                if words[:1] == ["VIA"] and len(words) >= 2:
                    name, layers = words[1], []
                elif name and words[:1] == ["LAYER"]:
                    layers.append(words[1])
                elif name and words == ["END", name]:
                    add(name, layers)
                    name = None

    for path in def_paths:
        with open(path) as text:
            listing = False
            statement = ""
            for line in text:
                if line.startswith("VIAS "):
                    listing = True
                elif line.startswith("END VIAS") or line.startswith("COMPONENTS "):
                    break
                elif listing:
                    statement += " " + line.strip()
                    if statement.endswith(";"):
                        words = statement.split()
                        if "LAYERS" in words:
                            index = words.index("LAYERS")
                            layers = words[index + 1:index + 4]
                        else:
                            layers = [words[index + 1] for index, word in enumerate(words[:-1]) if word == "RECT"]
                        add(words[1], layers)
                        statement = ""
    return vias


def wiring(name, statement, units, vias):
    """Segments, vias and patches of a net's regular wiring, in microns"""
    words = statement.split()
    segments, cuts, patches = [], [], []
    index = 0

    def number(word):
        try:
            return int(word) / units
        except ValueError:
            fail(f"net {name}: {word!r} is no coordinate")

    def point(start, last):
        close = words.index(")", start) if ")" in words[start:] else None
        if close is None:
            fail(f"net {name}: a point has no closing parenthesis")
        values = words[start + 1:close]
        if len(values) not in (2, 3):
            fail(f"net {name}: point {' '.join(words[start:close + 1])} cannot be read")
        if last is None and "*" in values:
            fail(f"net {name}: a point repeats a coordinate before any point is given")
        x = last[0] if values[0] == "*" else number(values[0])
        y = last[1] if values[1] == "*" else number(values[1])
        return (x, y), close + 1

    while index < len(words):
        if words[index] != "+" or words[index + 1:index + 2] not in (["ROUTED"], ["FIXED"], ["COVER"], ["NOSHIELD"]):
            index += 1
            continue
        index += 2
        layer = last = None
        new_layer = True
        while index < len(words) and words[index] != "+":
            word = words[index]
            if new_layer:
                if not METAL.match(word):
                    fail(f"net {name}: {word!r} is no metal layer")
                layer, last, new_layer = word, None, False
                index += 1
                while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                    index += 1 if words[index] == "TAPER" else 2
            elif word == "NEW":
                new_layer = True
                index += 1
            elif word == "(":
                place, index = point(index, last)
                if last is not None and place != last:
                    segments.append((layer, last, place))
                last = place
            elif word == "VIRTUAL":
                last, index = point(index + 1, last)
            elif word == "MASK":
                index += 2
            elif word == "RECT":
                values = words[index + 1:index + 7]
                if last is None or len(values) != 6 or values[0] != "(" or values[5] != ")":
                    fail(f"net {name}: patch {' '.join(values)} cannot be read")
                x0, y0, x1, y1 = (number(value) for value in values[1:5])
                patches.append((layer, (last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1)))
                index += 7
            elif word in vias:
                if last is None:
                    fail(f"net {name}: via {word} has no place")
                lower, upper = vias[word]
                cuts.append((lower, upper, last))
                layer = upper if layer == lower else lower
                index += 2 if words[index + 1:index + 2] and words[index + 1] in ORIENTATIONS else 1
            else:
                fail(f"net {name}: {word!r} in its wiring cannot be read")
    return segments, cuts, patches


def short_name(name):
    """Label of a spare, such as g16 OAI21 0 for spare_g16_oai21x1_0"""
    group, cell, index = SPARE.match(name).groups()
    function, drive = re.match(r"^(.*?)(x\d+f?)?$", cell).groups()
    return f"g{group} {function.upper()}{'' if drive in (None, 'x1') else drive} {index}"


def read_layout(path, cells):
    print(f"metal_eco_picture: reading {path}", flush=True)
    try:
        units, die, _, parts = sections(path)
        placed = {name: value for name, value in components(parts["COMPONENTS"], units).items()
                  if value[1] is not None}
        connections = nets(parts["NETS"])
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read: {error}")
    unknown = sorted({master for master, _ in placed.values() if master not in cells})
    if unknown:
        fail(f"{path} places cells that no LEF defines: {' '.join(unknown[:5])}")
    if not placed or not connections:
        fail(f"{path} has no placed component or no net, so its COMPONENTS or NETS section is missing or empty")
    statements = {statement.split(None, 2)[1]: statement for statement in parts["NETS"]}
    return units, die, placed, connections, statements


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="final DEF of the release")
    parser.add_argument("--eco", required=True, help="final DEF of the ECO")
    parser.add_argument("--changes", required=True, help="change report of the ECO (eco_changes.txt)")
    parser.add_argument("--spares", required=True, help="spare report of the ECO (eco_spares.txt)")
    parser.add_argument("--edits", required=True, help="edit list of the ECO (edits.json)")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef"))
    parser.add_argument("--margin", type=float, default=15.0, help="margin round the change, um")
    parser.add_argument("--out", required=True, help="SVG file")
    parser.add_argument("--title", default="", help="caption under the picture")
    args = parser.parse_args()

    # Check the inputs exist
    for path in (args.base, args.eco, args.changes, args.spares, args.edits):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    if not glob.glob(os.path.join(args.lef, "*.lef")):
        fail(f"no LEF in {args.lef}")

    # Read the reports
    print(f"metal_eco_picture: reading {args.changes}, {args.spares} and {args.edits}", flush=True)
    counts, routed = read_changes(args.changes)
    moved = {kind: counts[f"cells {kind}"] for kind in ("added", "removed", "resized", "moved")
             if counts[f"cells {kind}"]}
    if moved:
        fail(f"the ECO is not metal-only: cells {', '.join(f'{kind} {count}' for kind, count in moved.items())}")
    try:
        spares = read_spares(args.spares, args.edits)
    except (OSError, ValueError) as error:
        fail(f"the spare records cannot be read: {error}")
    if not spares:
        fail(f"{args.spares} lists no used spare")

    # Read both layouts
    try:
        cells = read_lefs(args.lef)
    except (OSError, ValueError) as error:
        fail(f"the LEFs cannot be read: {error}")
    vias = via_layers(args.lef, [args.base, args.eco])
    units, die, base, base_connections, base_statements = read_layout(args.base, cells)
    eco_units, eco_die, eco, eco_connections, eco_statements = read_layout(args.eco, cells)
    if (units, die) != (eco_units, eco_die):
        fail(f"the die differs: {die} against {eco_die}")

    # Match the changed nets to the layouts
    added = sorted(set(eco_statements) - set(base_statements))
    removed = sorted(set(base_statements) - set(eco_statements))
    if len(added) != counts["nets added"] or len(removed) != counts["nets removed"]:
        fail(f"the layouts differ by {len(added)} added and {len(removed)} removed nets, the report by "
             f"{counts['nets added']} and {counts['nets removed']}")
    strays = [name for name in routed if name not in eco_statements or name not in base_statements]
    if strays:
        fail(f"nets routed again are missing from a layout: {' '.join(strays[:6])}")
    changed = added + routed
    if not changed and not removed:
        fail(f"{args.changes} gives no changed net")
    print(f"metal_eco_picture: {len(added)} nets added, {len(routed)} routed again, {len(removed)} removed", flush=True)

    # Check the used spares against the layouts
    _, base_used = spare_use(base, base_connections, cells)
    eco_free, eco_used = spare_use(eco, eco_connections, cells)
    newly_used = eco_used - base_used
    if newly_used != set(spares):
        fail(f"the spare report and the layouts disagree: taken by the ECO but not reported "
             f"{' '.join(sorted(newly_used - set(spares))[:6]) or 'none'}, reported but left free "
             f"{' '.join(sorted(set(spares) - newly_used)[:6]) or 'none'}")
    for name, (master, _, _) in spares.items():
        if eco[name][0] != master or base.get(name) != eco[name]:
            fail(f"spare {name} is not a {master} left where the release placed it")
    groups = sorted({group for _, group, _ in spares.values()})
    free = sorted(name for name in eco_free if SPARE.match(name) and SPARE.match(name).group(1) in groups)
    print(f"metal_eco_picture: {len(spares)} used spares in groups {', '.join('g' + group for group in groups)}, "
          f"{len(free)} free spares left there", flush=True)

    # Trace the wiring of the changed nets
    new_wires, old_wires = {}, {}
    for name in changed:
        new_wires[name] = wiring(name, eco_statements[name], units, vias)
    for name in routed + removed:
        old_wires[name] = wiring(name, base_statements[name], units, vias)
    unrouted = [name for name in changed if not new_wires[name][0] and not new_wires[name][1]]
    if unrouted:
        print(f"metal_eco_picture: no wiring in the ECO for {' '.join(unrouted)}")
    lengths = collections.Counter()
    for segments, _, _ in new_wires.values():
        for layer, start, end in segments:
            lengths[layer] += abs(end[0] - start[0]) + abs(end[1] - start[1])
    old_length = sum(abs(end[0] - start[0]) + abs(end[1] - start[1])
                     for segments, _, _ in old_wires.values() for _, start, end in segments)
    print(f"metal_eco_picture: new wiring {sum(lengths.values()):.1f} um ("
          + ", ".join(f"{layer} {lengths[layer]:.1f}" for layer in sorted(lengths))
          + f"), the release's wiring of the same nets {old_length:.1f} um", flush=True)

    # Frame the region of the change
    outlines = {name: box(cells, eco[name][0], eco[name][1]) for name in spares}
    xs = [value for outline in outlines.values() for value in (outline[0], outline[2])]
    ys = [value for outline in outlines.values() for value in (outline[1], outline[3])]
    for segments, cuts, _ in new_wires.values():
        xs += [place[0] for _, start, end in segments for place in (start, end)] + [place[0] for _, _, place in cuts]
        ys += [place[1] for _, start, end in segments for place in (start, end)] + [place[1] for _, _, place in cuts]
    region = (max(die[0], min(xs) - args.margin), max(die[1], min(ys) - args.margin),
              min(die[2], max(xs) + args.margin), min(die[3], max(ys) + args.margin))
    region_width, region_height = region[2] - region[0], region[3] - region[1]
    print(f"metal_eco_picture: region {region_width:.1f} x {region_height:.1f} um at "
          f"({region[0]:.1f}, {region[1]:.1f}) um", flush=True)
    group_boxes = {}
    for name, (master, place) in eco.items():
        match = SPARE.match(name)
        if match and match.group(1) in groups:
            outline = box(cells, master, place)
            found = group_boxes.get(match.group(1), outline)
            group_boxes[match.group(1)] = (min(found[0], outline[0]), min(found[1], outline[1]),
                                           max(found[2], outline[2]), max(found[3], outline[3]))

    def panel(window, factor, left, top, ident, labelled=None):
        detail = labelled is not None

        def x_of(value):
            return left + (value - window[0]) * factor

        def y_of(value):
            return top + (window[3] - value) * factor

        def inside(outline):
            return outline[0] < window[2] and window[0] < outline[2] and outline[1] < window[3] and window[1] < outline[3]

        def rect(outline, style, least=0.0):
            width, height = max((outline[2] - outline[0]) * factor, least), max((outline[3] - outline[1]) * factor, least)
            middle = x_of((outline[0] + outline[2]) / 2), y_of((outline[1] + outline[3]) / 2)
            return (f'<rect x="{middle[0] - width / 2:.1f}" y="{middle[1] - height / 2:.1f}" width="{width:.1f}" '
                    f'height="{height:.1f}" {style}/>')

        def line(start, end):
            return f"M{x_of(start[0]):.1f},{y_of(start[1]):.1f}L{x_of(end[0]):.1f},{y_of(end[1]):.1f}"

        width, height = (window[2] - window[0]) * factor, (window[3] - window[1]) * factor
        items = [f'<clipPath id="{ident}"><rect x="{left:.1f}" y="{top:.1f}" width="{width:.1f}" '
                 f'height="{height:.1f}"/></clipPath>',
                 f'<rect x="{left:.1f}" y="{top:.1f}" width="{width:.1f}" height="{height:.1f}" fill="white"/>',
                 f'<g clip-path="url(#{ident})">']

        # Draw the cells as a density map, or one by one in a detail
        density = collections.Counter()
        for name, (master, place) in eco.items():
            if cells[master]["block"] or master.startswith(SKIP):
                continue
            outline = box(cells, master, place)
            if not inside(outline):
                continue
            if detail:
                items.append(rect(outline, 'fill="#e2e2e2" stroke="white" stroke-width="1"'))
            else:
                density[(int(((outline[0] + outline[2]) / 2 - window[0]) / BIN),
                         int(((outline[1] + outline[3]) / 2 - window[1]) / BIN))] += \
                    (outline[2] - outline[0]) * (outline[3] - outline[1])
        for (column, row), area in sorted(density.items()):
            level = int(250 - 45 * min(1.0, area / (BIN * BIN)))
            items.append(f'<rect x="{left + column * BIN * factor:.1f}" y="{y_of(window[1] + (row + 1) * BIN):.1f}" '
                         f'width="{BIN * factor + 0.3:.1f}" height="{BIN * factor + 0.3:.1f}" '
                         f'fill="rgb({level},{level},{level})"/>')

        # Outline the macros
        for name, (master, place) in sorted(eco.items()):
            outline = box(cells, master, place)
            if cells[master]["block"] and inside(outline):
                items.append(rect(outline, 'fill="#f6f6f6" stroke="black" stroke-width="1.5"'))
                middle = ((max(outline[0], window[0]) + min(outline[2], window[2])) / 2,
                          (max(outline[1], window[1]) + min(outline[3], window[3])) / 2)
                items.append(f'<text x="{x_of(middle[0]):.1f}" y="{y_of(middle[1]):.1f}" font-size="14" '
                             f'text-anchor="middle">{escape(macro_label(name))}</text>')

        # Draw the free spares, the wiring and the used spares
        for name in free:
            items.append(rect(box(cells, eco[name][0], eco[name][1]),
                              f'fill="none" stroke="{FREE_COLOR}" stroke-width="{1.5 if detail else 1}"'))
        old_path = "".join(line(start, end) for segments, _, _ in old_wires.values() for _, start, end in segments)
        if old_path:
            items.append(f'<path d="{old_path}" fill="none" stroke="{OLD_COLOR}" stroke-width="{1.5 if detail else 1}" '
                         f'stroke-dasharray="{"6,4" if detail else "4,3"}"/>')
        for layer in sorted(lengths):
            path = "".join(line(start, end) for segments, _, _ in new_wires.values()
                           for found, start, end in segments if found == layer)
            items.append(f'<path d="{path}" fill="none" stroke="{LAYER_COLORS[layer]}" '
                         f'stroke-width="{4 if detail else 2.2}" stroke-linecap="square" stroke-opacity="0.9"/>')
        for segments, cuts, patches in new_wires.values():
            for layer, outline in patches:
                items.append(rect(outline, f'fill="{LAYER_COLORS[layer]}"', 1.0))
            for _, upper, place in cuts:
                items.append(rect(place + place, f'fill="{LAYER_COLORS[upper]}" stroke="black" stroke-width="0.5"',
                                  6.0 if detail else 3.0))
        for name, outline in sorted(outlines.items()):
            items.append(rect(outline, f'fill="{USED_COLOR}" stroke="#800000" stroke-width="0.6"', 3.0))

        # Name the spares in a detail, and frame the groups in the region, raising
        # a group's name that would cover another
        taken = []
        if detail:
            items += stair_labels(labelled, x_of, y_of)
        else:
            for group, outline in sorted(group_boxes.items()):
                text = f"g{group}, {sum(1 for _, found, _ in spares.values() if found == group)} used"
                start, base = x_of(outline[0]), y_of(outline[3]) - 8
                while any(start < other[2] and other[0] < start + 7.5 * len(text)
                          and base - 12 < other[3] and other[1] < base + 2 for other in taken):
                    base -= 14
                taken.append((start, base - 12, start + 7.5 * len(text), base + 2))
                items.append(rect(outline, 'fill="none" stroke="#800000" stroke-width="1" stroke-dasharray="3,2"', 6.0))
                items.append(f'<text x="{start:.1f}" y="{base:.1f}" font-size="12" fill="#800000" '
                             f'stroke="white" stroke-width="3" paint-order="stroke">{text}</text>')
        items.append("</g>")
        items.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{width:.1f}" height="{height:.1f}" '
                     f'fill="none" stroke="black"/>')
        return items

    # Label the used spares in stairs above and below their rows. The cell farthest
    # east takes the step nearest the row, so no leader crosses a label.
    def stair_labels(names, x_of, y_of):
        items = []
        middle = (min(outlines[name][1] for name in names) + max(outlines[name][3] for name in names)) / 2
        for upward in (True, False):
            side = sorted((name for name in names if ((outlines[name][1] + outlines[name][3]) / 2 >= middle) == upward),
                          key=lambda name: -(outlines[name][0] + outlines[name][2]))
            for step, name in enumerate(side):
                outline = outlines[name]
                left = x_of((outline[0] + outline[2]) / 2)
                anchor = y_of(outline[3]) if upward else y_of(outline[1])
                base = anchor - GAP - step * STEP if upward else anchor + GAP + FONT + step * STEP
                items.append(f'<path d="M{left:.1f},{anchor:.1f}L{left:.1f},{base - FONT / 2 + 1:.1f}" '
                             f'stroke="#800000" stroke-width="0.8"/>')
                items.append(f'<text x="{left + 3:.1f}" y="{base:.1f}" font-size="{FONT}" fill="#800000" '
                             f'stroke="white" stroke-width="3" paint-order="stroke">{short_name(name)}</text>')
        return items

    def stair_height(names, upward):
        middle = (min(outlines[name][1] for name in names) + max(outlines[name][3] for name in names)) / 2
        count = sum(1 for name in names if ((outlines[name][1] + outlines[name][3]) / 2 >= middle) == upward)
        return GAP + FONT + count * STEP if count else GAP

    # Draw the region at up to 1200 by 1000 pixels
    scale = min(1200.0 / region_width, 1000.0 / region_height, 40.0)
    view_width, view_height = region_width * scale, region_height * scale
    svg_width = max(view_width, 1000.0)
    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{svg_width:.0f}" height="@HEIGHT@" '
           f'font-family="DejaVu Sans, sans-serif">',
           "<!-- generated by scripts/metal_eco_picture.py from the release's and the ECO's DEF -->"]
    out += panel(region, scale, 0.0, 0.0, "region")
    out.append(f'<text x="4" y="{view_height + 18:.1f}" font-size="13">region {region_width:.1f} x '
               f'{region_height:.1f} um at ({region[0]:.1f}, {region[1]:.1f}) um, cells of the ECO layout as density, '
               f'and below it each spare group in use with every cell drawn</text>')

    # Draw each group in detail, two to a row
    detail_width = (svg_width - 30) / 2
    row_top, row_height, column = view_height + 30, 0.0, 0
    for group in groups:
        outline = group_boxes[group]
        names = [name for name in spares if spares[name][1] == group]
        factor = (detail_width - LABEL_ROOM) / (outline[2] - outline[0] + 2 * DETAIL_MARGIN)
        above, below = stair_height(names, True) + 8, stair_height(names, False) + 8
        window = (outline[0] - DETAIL_MARGIN, outline[1] - below / factor,
                  outline[2] + DETAIL_MARGIN + LABEL_ROOM / factor, outline[3] + above / factor)
        left = 10 + column * (detail_width + 10)
        free_count = sum(1 for name in free if SPARE.match(name).group(1) == group)
        out.append(f'<text x="{left:.1f}" y="{row_top + 14:.1f}" font-size="13">group g{group} at '
                   f'({outline[0]:.1f}, {outline[1]:.1f}) um: {len(names)} spares used, {free_count} free</text>')
        out += panel(window, factor, left, row_top + 20, f"group{group}", names)
        row_height = max(row_height, 20 + (window[3] - window[1]) * factor)
        column += 1
        if column == 2:
            row_top, row_height, column = row_top + row_height + 10, 0.0, 0

    # Place the die inset beside the last detail, or else beside the legend
    inset_scale = 1.2
    inset_width, inset_height = (die[2] - die[0]) * inset_scale, (die[3] - die[1]) * inset_scale
    if column == 1:
        inset_left = 20 + detail_width + (detail_width - inset_width) / 2
        inset_top = row_top + 24
        row_top += max(row_height, inset_height + 44) + 10
        legend_top, legend_columns, legend_width = row_top + 20, 3, (svg_width - 20) / 3
    else:
        inset_left = svg_width - inset_width - 10
        legend_top, legend_columns = row_top + 20, 2
        legend_width = (inset_left - 20) / 2
        inset_top = legend_top - 10

    def inset_x(value):
        return inset_left + (value - die[0]) * inset_scale

    def inset_y(value):
        return inset_top + (die[3] - value) * inset_scale

    out.append(f'<rect x="{inset_left:.1f}" y="{inset_top:.1f}" width="{inset_width:.1f}" '
               f'height="{inset_height:.1f}" fill="white" stroke="black"/>')
    for name, (master, place) in sorted(eco.items()):
        if cells[master]["block"]:
            outline = box(cells, master, place)
            out.append(f'<rect x="{inset_x(outline[0]):.1f}" y="{inset_y(outline[3]):.1f}" '
                       f'width="{(outline[2] - outline[0]) * inset_scale:.1f}" '
                       f'height="{(outline[3] - outline[1]) * inset_scale:.1f}" fill="#eeeeee" stroke="#808080"/>')
    out.append(f'<rect x="{inset_x(region[0]):.1f}" y="{inset_y(region[3]):.1f}" width="{region_width * inset_scale:.1f}" '
               f'height="{region_height * inset_scale:.1f}" fill="none" stroke="{USED_COLOR}" stroke-width="1.5"/>')
    out.append(f'<text x="{inset_left:.1f}" y="{inset_y(die[1]) + 16:.1f}" font-size="12">'
               f'die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, the region in red</text>')

    # Write the legend
    layers = sorted(set(LAYER_COLORS) & ({f"M{index}" for index in range(1, 8)} | set(lengths)))
    entries = [(LAYER_COLORS[layer], f"{layer} new wiring ({lengths[layer]:.1f} um)") for layer in layers]
    entries += [(USED_COLOR, f"used spares ({len(spares)})"),
                (FREE_COLOR, f"free spares of {', '.join('g' + group for group in groups)} ({len(free)}), outlined")]
    out += legend(entries, 10, legend_top, legend_width, legend_columns)
    dash_top = legend_top + 22 * ((len(entries) + legend_columns - 1) // legend_columns)
    out.append(f'<path d="M10,{dash_top - 4:.1f}L24,{dash_top - 4:.1f}" stroke="{OLD_COLOR}" stroke-width="1" '
               f'stroke-dasharray="4,3"/>')
    out.append(f'<text x="30" y="{dash_top:.1f}" font-size="13">release wiring of the {len(routed) + len(removed)} '
               f'nets routed again or removed ({old_length:.1f} um)</text>')
    out.append(f'<text x="10" y="{dash_top + 22:.1f}" font-size="13">{len(added)} nets added, {len(routed)} routed '
               f'again, {len(removed)} removed, {sum(lengths.values()):.1f} um of new wiring</text>')

    # Add the caption and write the file
    bottom = max(dash_top + 22, inset_y(die[1]) + 16) + 26
    if args.title:
        out.append(f'<text x="10" y="{bottom:.1f}" font-size="12">{escape(args.title)}</text>')
    out.append("</svg>")
    out[0] = out[0].replace("@HEIGHT@", f"{bottom + 14:.0f}")
    with open(args.out, "w") as text:
        text.write("\n".join(out) + "\n")
    print(f"metal_eco_picture: {len(spares)} used spares in {len(groups)} groups and {len(changed)} nets "
          f"drawn in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
