#!/usr/bin/env python3
"""Planned floorplan of the 32-lane derivative, as SVG"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_lefs  # noqa: E402
from unit_picture import COLORS, die_canvas, write_canvas  # noqa: E402

MACROS = {"wide": "fakeram_256x128", "score": "fakeram_256x64", "query": "fakeram7_256x32",
          "anchor": "fakeram7_128x64", "calib": "fakeregfile_64x64"}
STACK_GAP = 1.0


def macro_places(core, sizes, channel):
    """Lower-left corner, size and label of each macro by the rule of the macro placement:
    query banks and anchor column west, two bank groups as facing pairs, score block east"""
    x0, _, x1, top = core
    places = []

    def put(label, kind, x, y):
        width, height = sizes[MACROS[kind]]
        places.append((label, x, y, width, height))
        return x + width

    query_w, query_h = sizes[MACROS["query"]]
    put("Q0", "query", x0, top - query_h)
    put("Q1", "query", x0, top - 2 * query_h - STACK_GAP)
    wide_w, wide_h = sizes[MACROS["wide"]]
    band_bottom = top - wide_h
    x = x0 + query_w + channel
    put("anchor", "anchor", x, band_bottom)
    put("calib", "calib", x, band_bottom + sizes[MACROS["anchor"]][1] + STACK_GAP)
    west_end = x + sizes[MACROS["anchor"]][0]

    score_w, score_h = sizes[MACROS["score"]]
    score_width = 2 * score_w + channel
    group_width = 4 * wide_w + 2 * channel
    starts = {"A": west_end, "B": x1 - score_width - group_width}
    if starts["B"] < starts["A"] + group_width:
        raise ValueError("the band does not fit in the core")
    for group, banks in (("A", ["K0", "K2", "V0", "V2"]), ("B", ["K1", "K3", "V1", "V3"])):
        x = starts[group]
        for index, label in enumerate(banks):
            x = put(label, "wide", x, band_bottom)
            if index % 2 == 0:
                x += channel
    x = x1 - score_width
    put("S0", "score", x, top - score_h)
    put("S1", "score", x, top - 2 * score_h - STACK_GAP)
    put("S2", "score", x1 - score_w, top - score_h)
    put("S3", "score", x1 - score_w, top - 2 * score_h - STACK_GAP)
    return places, west_end, starts, group_width, band_bottom


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--margin", type=float, default=2.16)
    parser.add_argument("--channel", type=float, default=12.0)
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef"))
    parser.add_argument("--out", required=True, help="SVG file")
    parser.add_argument("--title", default="", help="caption under the picture")
    args = parser.parse_args()

    cells = read_lefs(args.lef)
    missing = [master for master in MACROS.values() if master not in cells]
    if missing:
        sys.exit(f"plan_picture: no LEF for {', '.join(missing)} in {args.lef}")
    sizes = {master: cells[master]["size"] for master in MACROS.values()}
    width, height = args.die
    core = (args.margin, args.margin, width - args.margin, height - args.margin)
    places, west_end, starts, group_width, band_bottom = macro_places(core, sizes, args.channel)
    a_end, b_start = starts["A"] + group_width, starts["B"]
    east = core[2] - 2 * sizes[MACROS["score"]][0] - args.channel
    middle = (band_bottom + core[1]) / 2

    # Planned regions of the units, drawn under the macros
    regions = [
        ("u_cfg", "configuration", core[0], band_bottom - 16, west_end, band_bottom),
        ("u_project", "projection", core[0], middle - 12, west_end, band_bottom - 16),
        ("u_stream_in", "stream in, sequencer", core[0], core[1], west_end, middle - 12),
        ("g_lane", "MAC lanes 0-15", starts["A"], middle, a_end, band_bottom),
        ("u_bilinear", "bilinear, group A", starts["A"], core[1] + 14, a_end, middle),
        ("u_score_tree", "score tree root, query", a_end, band_bottom - 20, b_start, core[3]),
        ("u_normalize", "normalizer", a_end, core[1] + 14, b_start, band_bottom - 20),
        ("g_lane", "MAC lanes 16-31", b_start, middle, b_start + group_width, band_bottom),
        ("u_bilinear", "bilinear, group B", b_start, core[1] + 14, b_start + group_width, middle),
        ("u_feat_rx", "feature receiver", a_end - 20, core[1], b_start + 50, core[1] + 14),
        ("u_project", "tap requests", starts["A"] + 50, core[1], a_end - 20, core[1] + 14),
        ("u_softmax", "softmax", east, middle, core[2], band_bottom),
        ("u_stream_out", "stream out", b_start + 50, core[1], core[2], core[1] + 14),
    ]
    scale = 4.0
    out, x_of, y_of, die_height = die_canvas((0.0, 0.0, width, height), scale, "scripts/plan_picture.py")
    for unit, label, left, bottom, right, upper in regions:
        out.append(f'<rect x="{x_of(left):.1f}" y="{y_of(upper):.1f}" width="{(right - left) * scale:.1f}" '
                   f'height="{(upper - bottom) * scale:.1f}" fill="{COLORS[unit]}" fill-opacity="0.35" '
                   f'stroke="{COLORS[unit]}"/>')
        out.append(f'<text x="{x_of((left + right) / 2):.1f}" y="{y_of((bottom + upper) / 2) + 4:.1f}" '
                   f'font-size="12" text-anchor="middle">{label}</text>')
    for label, left, bottom, macro_width, macro_height in places:
        out.append(f'<rect x="{x_of(left):.1f}" y="{y_of(bottom + macro_height):.1f}" '
                   f'width="{macro_width * scale:.1f}" height="{macro_height * scale:.1f}" fill="#f4f4f4" '
                   f'stroke="black" stroke-width="1"/>')
        out.append(f'<text x="{x_of(left + macro_width / 2):.1f}" y="{y_of(bottom + macro_height / 2):.1f}" '
                   f'font-size="12" text-anchor="middle">{label}</text>')
    out.append(f'<rect x="{x_of(core[0]):.1f}" y="{y_of(core[3]):.1f}" width="{(core[2] - core[0]) * scale:.1f}" '
               f'height="{(core[3] - core[1]) * scale:.1f}" fill="none" stroke="black" stroke-dasharray="4 3"/>')
    out.append(f'<text x="10" y="{die_height + 25:.1f}" font-size="12">south edge, west to east: qry_* (260), '
               f'tap_* (130), feat_* (258), res_* (259); west edge: AXI4-Lite, clocks, resets, scan</text>')
    out.append(f'<text x="10" y="{die_height + 50:.1f}" font-size="12">die {width:.3f} x {height:.3f} um, '
               f'{args.channel:.0f} um channels, {b_start - a_end:.2f} um between the bank groups</text>')
    write_canvas(out, die_height, args.title, args.out)
    print(f"plan_picture: {args.out} written, {b_start - a_end:.2f} um between the groups")


if __name__ == "__main__":
    main()
