#!/usr/bin/env python3
"""Picture of a layout with its spare cell groups marked, as SVG"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import box, read_lefs  # noqa: E402
from unit_picture import die_canvas, legend, macro_items, placed_cells, write_canvas  # noqa: E402

BIN = 2.16
SKIP = ("TAPCELL", "FILLER", "DECAP")
GROUP = re.compile(r"^spare_g(\d+)_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef"))
    parser.add_argument("--cover", type=float, default=30.0, help="cover distance drawn round each group, um")
    parser.add_argument("--out", required=True, help="SVG file")
    parser.add_argument("--title", default="", help="caption under the picture")
    args = parser.parse_args()

    # Read the placed cells
    cells = read_lefs(args.lef)
    print(f"spare_picture: reading {args.def_file}", flush=True)
    die, placed = placed_cells(args.def_file, cells)
    groups = collections.defaultdict(list)
    for name, (master, place) in placed.items():
        match = GROUP.match(name)
        if match:
            groups[int(match.group(1))].append(box(cells, master, place))
    if not groups:
        print(f"spare_picture: FAIL no spare group in {args.def_file}")
        return 1
    print(f"spare_picture: {len(groups)} groups, {sum(map(len, groups.values()))} spare and tie cells")

    # Draw the die at 4 pixels to a micron, north up
    scale = 4.0
    out, x_of, y_of, die_height = die_canvas(die, scale, "scripts/spare_picture.py from a DEF with spare cells")

    # Shade the logic by density
    density = collections.Counter()
    for name, (master, place) in placed.items():
        if cells[master]["block"] or master.startswith(SKIP) or GROUP.match(name):
            continue
        outline = box(cells, master, place)
        density[(int(((outline[0] + outline[2]) / 2 - die[0]) / BIN), int(((outline[1] + outline[3]) / 2 - die[1]) / BIN))] += \
            (outline[2] - outline[0]) * (outline[3] - outline[1])
    for (column, row), area in sorted(density.items()):
        level = int(245 - 110 * min(1.0, area / (BIN * BIN)))
        out.append(f'<rect x="{column * BIN * scale:.1f}" y="{y_of(die[1] + (row + 1) * BIN):.1f}" '
                   f'width="{BIN * scale:.1f}" height="{BIN * scale:.1f}" fill="rgb({level},{level},{level})"/>')

    # Draw the macros
    out += macro_items(placed, cells, x_of, y_of, scale)

    # Mark each group, with its cover distance as a diamond
    for number, outlines in sorted(groups.items()):
        x0, y0 = min(b[0] for b in outlines), min(b[1] for b in outlines)
        x1, y1 = max(b[2] for b in outlines), max(b[3] for b in outlines)
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        reach = args.cover
        out.append(f'<path d="M{x_of(cx - reach):.1f},{y_of(cy):.1f}L{x_of(cx):.1f},{y_of(cy + reach):.1f}'
                   f'L{x_of(cx + reach):.1f},{y_of(cy):.1f}L{x_of(cx):.1f},{y_of(cy - reach):.1f}Z" '
                   f'fill="none" stroke="#e08080" stroke-width="0.6"/>')
        out.append(f'<rect x="{x_of(x0) - 2:.1f}" y="{y_of(y1) - 2:.1f}" width="{(x1 - x0) * scale + 4:.1f}" '
                   f'height="{(y1 - y0) * scale + 4:.1f}" fill="#d02020" stroke="black" stroke-width="0.5"/>')
        out.append(f'<text x="{x_of(cx):.1f}" y="{y_of(y0) + 14:.1f}" font-size="11" text-anchor="middle" '
                   f'fill="#a00000">{number}</text>')

    # Add the legend and the caption
    out += legend([("#d02020", "spare group (number below)"), ("#e08080", f"{args.cover:.0f} um Manhattan reach"),
                   ("rgb(160,160,160)", "logic cells, by density"), ("#f4f4f4", "macro")],
                  10, die_height + 30, 260, 4)
    write_canvas(out, die_height, args.title, args.out)
    print(f"spare_picture: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
