#!/usr/bin/env python3
"""Where each MAC lane lies on a placed or routed DEF, as SVG"""

import argparse
import collections
import colorsys
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import box, read_lefs  # noqa: E402
from unit_picture import die_canvas, legend, macro_items, placed_sections, write_canvas  # noqa: E402

LANE = re.compile(r"^g_lane\[(\d+)\]\.")


def lane_color(lane, lanes):
    """Blues and greens for the lanes of bank group A, reds and yellows for those of group B"""
    half = lanes // 2
    group, index = divmod(lane, half)
    hue = (0.45 + 0.25 * index / half) if group == 0 else (0.0 + 0.15 * index / half)
    red, green, blue = colorsys.hsv_to_rgb(hue, 0.85, 0.85 - 0.25 * (index % 2))
    return f"#{int(red * 255):02x}{int(green * 255):02x}{int(blue * 255):02x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef"))
    parser.add_argument("--out", required=True, help="SVG file")
    parser.add_argument("--title", default="", help="caption under the picture")
    args = parser.parse_args()

    # Read the cells and name each lane's registers
    print(f"lane_picture: reading {args.def_file}", flush=True)
    cells = read_lefs(args.lef)
    die, placed, parts = placed_sections(args.def_file, cells)
    lanes_of = {}
    for name in placed:
        match = LANE.match(name.replace("\\", ""))
        if match:
            lanes_of[name] = int(match.group(1))
    if not lanes_of:
        print("lane_picture: FAIL no cell of a MAC lane (g_lane[N]) in the DEF")
        return 1
    lanes = max(lanes_of.values()) + 1

    # Give an unnamed logic cell the lane of the registers around it, when every named
    # neighbour on its small nets belongs to one lane, a few rounds over
    neighbours = collections.defaultdict(set)
    for statement in parts["NETS"]:
        if "+ USE CLOCK" in statement or "+ USE POWER" in statement or "+ USE GROUND" in statement:
            continue
        members = [inst for inst, _ in re.findall(r"\( (\S+) (\S+) \)", statement.split("+ ROUTED")[0])
                   if inst != "PIN" and inst in placed]
        if 1 < len(members) <= 8:
            for member in members:
                neighbours[member].update(other for other in members if other != member)
    named = {name for name in placed if not name.startswith("_") and not name.startswith("\\_")}
    for round_index in range(6):
        found = {}
        for name in placed:
            if name in lanes_of or name in named or cells[placed[name][0]]["block"]:
                continue
            votes = {lanes_of[other] for other in neighbours[name] if other in lanes_of}
            others = [other for other in neighbours[name] if other in named and other not in lanes_of]
            if len(votes) == 1 and not others:
                found[name] = votes.pop()
        lanes_of.update(found)
        print(f"lane_picture: round {round_index + 1}, {len(found)} cells took a lane", flush=True)
        if not found:
            break

    # Draw each lane's cells as dots, and its number at its centroid
    scale = 4.0
    out, x_of, y_of, die_height = die_canvas(die, scale, "scripts/lane_picture.py from a placed or routed DEF")
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0])
    for name, lane in sorted(lanes_of.items()):
        master, place = placed[name]
        x0, y0, x1, y1 = box(cells, master, place)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        out.append(f'<circle cx="{x_of(x):.1f}" cy="{y_of(y):.1f}" r="1.6" fill="{lane_color(lane, lanes)}"/>')
        sums[lane][0] += x
        sums[lane][1] += y
        sums[lane][2] += 1
    out += macro_items(placed, cells, x_of, y_of, scale)
    for lane, (x, y, count) in sorted(sums.items()):
        out.append(f'<text x="{x_of(x / count):.1f}" y="{y_of(y / count) + 4:.1f}" font-size="11" '
                   f'font-weight="bold" text-anchor="middle">{lane}</text>')
    counts = collections.Counter(lanes_of.values())
    out += legend([(lane_color(0, lanes), f"lanes 0 to {lanes // 2 - 1}, fed by bank group A"),
                   (lane_color(lanes // 2, lanes), f"lanes {lanes // 2} to {lanes - 1}, fed by bank group B"),
                   ("#ffffff", f"{sum(counts.values())} cells in {len(counts)} lanes, number at each lane's centroid")],
                  10, die_height + 18, (die[2] - die[0]) * scale / 3, 3)
    write_canvas(out, die_height, args.title, args.out)
    print(f"lane_picture: {args.out} written, {len(counts)} lanes, {sum(counts.values())} cells")
    for lane in sorted(sums):
        x, y, count = sums[lane]
        print(f"lane_picture: lane {lane:2d} {count:5d} cells, centroid {x / count:6.1f} {y / count:6.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
