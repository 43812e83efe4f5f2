#!/usr/bin/env python3
"""Placement picture of cva colored by top-level unit, as SVG"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import bank_label, box, components, read_lefs, sections  # noqa: E402

COLORS = {
    "u_stream_in": "#1f77b4", "u_project": "#ff7f0e", "u_feat_rx": "#2ca02c", "u_bilinear": "#d62728",
    "g_lane": "#9467bd", "u_score_tree": "#8c564b", "u_softmax": "#e377c2", "u_normalize": "#bcbd22",
    "u_stream_out": "#17becf", "u_sequencer": "#393b79", "u_cfg": "#7f7f7f", "other": "#c7c7c7",
}
LABELS = {
    "u_stream_in": "stream in", "u_project": "projection", "u_feat_rx": "feature receiver",
    "u_bilinear": "bilinear", "g_lane": "MAC lanes", "u_score_tree": "score tree", "u_softmax": "softmax",
    "u_normalize": "normalizer", "u_stream_out": "stream out", "u_sequencer": "sequencer",
    "u_cfg": "configuration", "other": "unassigned",
}
BIN = 1.08


def macro_label(name):
    """Bank name of a macro, or its instance name without the u_ prefix and macro suffix"""
    label = bank_label(name)
    if label == name.replace("\\", ""):
        label = re.sub(r"^u_|\.u_macro$", "", label)
    return label


def placed_cells(path, cells):
    """The die and the placed components of a DEF whose masters the LEFs hold"""
    units, die, _, parts = sections(path)
    return die, {name: value for name, value in components(parts["COMPONENTS"], units).items()
                 if value[1] is not None and value[0] in cells}


def macro_items(placed, cells, x_of, y_of, scale):
    """Outline and label of each macro, light grey with its bank name"""
    items = []
    for name, (master, place) in sorted(placed.items()):
        if cells[master]["block"]:
            x0, y0, x1, y1 = box(cells, master, place)
            items.append(f'<rect x="{x_of(x0):.1f}" y="{y_of(y1):.1f}" width="{(x1 - x0) * scale:.1f}" '
                         f'height="{(y1 - y0) * scale:.1f}" fill="#f4f4f4" stroke="black" stroke-width="1"/>')
            items.append(f'<text x="{x_of((x0 + x1) / 2):.1f}" y="{y_of((y0 + y1) / 2):.1f}" font-size="12" '
                         f'text-anchor="middle">{macro_label(name)}</text>')
    return items


def legend(entries, x, y, column_width, columns):
    """Swatch and caption of each (color, text) entry, left to right and row by row"""
    items = []
    for index, (color, text) in enumerate(entries):
        left = x + (index % columns) * column_width
        base = y + 22 * (index // columns)
        items.append(f'<rect x="{left:.1f}" y="{base - 11:.1f}" width="14" height="14" fill="{color}"/>')
        items.append(f'<text x="{left + 20:.1f}" y="{base:.1f}" font-size="13">{text}</text>')
    return items


def unit_of(name):
    plain = name.replace("\\", "")
    head = re.sub(r"\[\d+\]", "", plain.split(".")[0])
    if head.endswith("_gate"):
        head = "u_softmax" if head == "u_softmax_gate" else "u_sequencer"
    return head if head in COLORS else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef"))
    parser.add_argument("--out", required=True, help="SVG file")
    parser.add_argument("--title", default="", help="caption under the picture")
    args = parser.parse_args()

    # Read cells, macros and nets
    print(f"unit_picture: reading {args.def_file}", flush=True)
    units, die, _, parts = sections(args.def_file)
    cells = read_lefs(args.lef)
    placed = components(parts["COMPONENTS"], units)
    if not placed:
        print("unit_picture: FAIL no placed component in the DEF")
        return 1
    labels = {name: unit_of(name) for name in placed}

    # Give each unnamed cell the unit that most of its neighbours on small nets
    # have, a few rounds over, since synthesis keeps only the registers' names
    neighbours = collections.defaultdict(list)
    for statement in parts["NETS"]:
        if "+ USE CLOCK" in statement or "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        members = [inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", statement.split("+ ROUTED")[0])
                   if inst != "PIN" and inst in placed]
        if 1 < len(members) <= 16:
            for member in members:
                neighbours[member].extend(other for other in members if other != member)
    for round_index in range(8):
        changed = 0
        for name, label in list(labels.items()):
            if label is not None or cells.get(placed[name][0], {}).get("block"):
                continue
            votes = collections.Counter(labels[other] for other in neighbours[name] if labels[other])
            if votes:
                labels[name] = votes.most_common(1)[0][0]
                changed += 1
        print(f"unit_picture: round {round_index + 1}, {changed} cells took a unit", flush=True)
        if not changed:
            break

    # Bin the standard cells by unit, and keep the macros apart
    width, height = die[2] - die[0], die[3] - die[1]
    columns, rows = int(width / BIN) + 1, int(height / BIN) + 1
    bins = collections.defaultdict(collections.Counter)
    macros = []
    for name, (master, place) in placed.items():
        if place is None or master not in cells:
            continue
        outline = box(cells, master, place)
        if cells[master]["block"]:
            macros.append((name, outline))
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        column = int(((outline[0] + outline[2]) / 2 - die[0]) / BIN)
        row = int(((outline[1] + outline[3]) / 2 - die[1]) / BIN)
        area = (outline[2] - outline[0]) * (outline[3] - outline[1])
        bins[(column, row)][labels[name] or "other"] += area
    counts = collections.Counter(labels[name] or "other" for name, (master, _) in placed.items()
                                 if master in cells and not cells[master]["block"]
                                 and not master.startswith(("TAPCELL", "FILLER", "DECAP")))

    # Write the picture, 4 pixels to a micron, north up
    scale = 4.0
    legend_height = 22 * ((len(COLORS) + 3) // 4) + 30
    svg_width, svg_height = width * scale, height * scale
    out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{svg_width:.0f}" height="{svg_height + legend_height:.0f}" '
           f'font-family="DejaVu Sans, sans-serif">',
           "<!-- generated by scripts/unit_picture.py from a placed DEF -->",
           f'<rect x="0" y="0" width="{svg_width:.1f}" height="{svg_height:.1f}" fill="white" stroke="black"/>']
    for row in range(rows):
        column = 0
        while column < columns:
            found = bins.get((column, row))
            if not found:
                column += 1
                continue
            unit = found.most_common(1)[0][0]
            start = column
            while column + 1 < columns and bins.get((column + 1, row)) and \
                    bins[(column + 1, row)].most_common(1)[0][0] == unit:
                column += 1
            y = svg_height - (row + 1) * BIN * scale
            out.append(f'<rect x="{start * BIN * scale:.1f}" y="{y:.1f}" width="{(column - start + 1) * BIN * scale:.1f}" '
                       f'height="{BIN * scale:.1f}" fill="{COLORS[unit]}"/>')
            column += 1
    for name, (x0, y0, x1, y1) in sorted(macros):
        label = macro_label(name)
        out.append(f'<rect x="{(x0 - die[0]) * scale:.1f}" y="{svg_height - (y1 - die[1]) * scale:.1f}" '
                   f'width="{(x1 - x0) * scale:.1f}" height="{(y1 - y0) * scale:.1f}" fill="#eeeeee" '
                   f'stroke="black" stroke-width="1"/>')
        out.append(f'<text x="{((x0 + x1) / 2 - die[0]) * scale:.1f}" y="{svg_height - ((y0 + y1) / 2 - die[1]) * scale:.1f}" '
                   f'font-size="12" text-anchor="middle" fill="black">{label}</text>')
    out += legend([(COLORS[unit], f"{LABELS[unit]} ({counts[unit]} cells)") for unit in COLORS],
                  10, svg_height + 18, svg_width / 4, 4)
    if args.title:
        out.append(f'<text x="10" y="{svg_height + legend_height - 6:.1f}" font-size="12">{args.title}</text>')
    out.append("</svg>")
    with open(args.out, "w") as text:
        text.write("\n".join(out) + "\n")
    print(f"unit_picture: {len(macros)} macros and {sum(counts.values())} cells in {args.out}, "
          f"{counts['other']} cells with no unit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
