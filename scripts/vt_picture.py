#!/usr/bin/env python3
"""Picture of a layout with its SLVT cells and hold buffers marked, as SVG"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import box, read_lefs  # noqa: E402
from unit_picture import die_canvas, legend, macro_items, placed_cells, write_canvas  # noqa: E402

SKIP = ("TAPCELL", "FILLER", "DECAP")


def kind(name, master):
    """The class a cell is drawn in"""
    if name.startswith("hold"):
        return "hold"
    if name.startswith("clkbuf_"):
        return "clock"
    if master.endswith("_SL"):
        return "slvt"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef"))
    parser.add_argument("--out", required=True, help="SVG file")
    parser.add_argument("--title", default="", help="caption under the picture")
    args = parser.parse_args()

    # Read the placed cells
    cells = read_lefs(args.lef)
    print(f"vt_picture: reading {args.def_file}", flush=True)
    die, placed = placed_cells(args.def_file, cells)
    counts = {"hold": 0, "clock": 0, "slvt": 0, "other": 0}
    for name, (master, _) in placed.items():
        if not cells[master]["block"] and not master.startswith(SKIP):
            counts[kind(name, master)] += 1
    if not counts["slvt"] and not counts["hold"]:
        print(f"vt_picture: FAIL no SLVT cell and no hold buffer in {args.def_file}")
        return 1
    print("vt_picture: " + ", ".join(f"{value} {key}" for key, value in counts.items()))

    # Draw the die at 4 pixels to a micron, north up
    scale = 4.0
    out, x_of, y_of, die_height = die_canvas(die, scale, "scripts/vt_picture.py from a final DEF")

    # Draw the macros
    out += macro_items(placed, cells, x_of, y_of, scale)

    # Shade each 4.32 um square by its logic, and mark its SLVT cells and hold
    # buffers by their share of the square's cells
    step = 4.32
    squares = {}
    for name, (master, place) in placed.items():
        if cells[master]["block"] or master.startswith(SKIP):
            continue
        x0, y0, x1, y1 = box(cells, master, place)
        key = (int(((x0 + x1) / 2 - die[0]) / step), int(((y0 + y1) / 2 - die[1]) / step))
        squares.setdefault(key, {"hold": 0, "clock": 0, "slvt": 0, "other": 0})[kind(name, master)] += 1
    colors = {"other": "#dddddd", "slvt": "#d02020", "clock": "#208020", "hold": "#2050d0"}
    size = step * scale
    for (column, row), count in sorted(squares.items()):
        left, top = column * size, y_of(die[1] + (row + 1) * step)
        total = sum(count.values())
        out.append(f'<rect x="{left:.1f}" y="{top:.1f}" width="{size:.1f}" height="{size:.1f}" fill="{colors["other"]}"/>')
        for layer, offset in (("slvt", 0.0), ("hold", 0.5)):
            if count[layer]:
                share = count[layer] / total
                out.append(f'<rect x="{left + offset * size:.1f}" y="{top:.1f}" width="{size / 2:.1f}" '
                           f'height="{size:.1f}" fill="{colors[layer]}" fill-opacity="{min(1.0, 0.15 + share):.2f}"/>')
        if count["clock"]:
            out.append(f'<circle cx="{left + size / 2:.1f}" cy="{top + size / 2:.1f}" r="2" fill="{colors["clock"]}"/>')

    # Add the legend and the caption
    out += legend([(colors["slvt"], f"SLVT cells, left half ({counts['slvt']})"),
                   (colors["hold"], f"hold buffers, right half ({counts['hold']})"),
                   (colors["clock"], f"clock tree buffer ({counts['clock']})"),
                   (colors["other"], "logic, 4.32 um squares"), ("#f4f4f4", "macro")],
                  10, die_height + 30, 240, 5)
    write_canvas(out, die_height, args.title, args.out)
    print(f"vt_picture: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
