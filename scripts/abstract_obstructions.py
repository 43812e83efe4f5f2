#!/usr/bin/env python3
"""Abstract obstructions"""

import argparse
import re
import sys


def pin_shapes(text):
    """Yield (pin, layer, (xl, yl, xh, yh)) for every port rectangle of the macro."""
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.M | re.S):
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                yield name, layer, tuple(float(value) for value in words[1:5])


def strip(edge_span, windows):
    """Intervals of the span left between the windows."""
    gaps = []
    start, end = edge_span
    for low, high in sorted(windows):
        if low > start:
            gaps.append((start, low))
        start = max(start, high)
    if start < end:
        gaps.append((start, end))
    return gaps


def obstructions(width, height, shapes, clearance):
    """Rectangles that cover the die but leave a window around each edge pin."""
    bands = {"south": 0.0, "north": 0.0, "west": 0.0, "east": 0.0}
    windows = {edge: [] for edge in bands}
    for xl, yl, xh, yh in shapes:
        if yl <= 0:
            bands["south"] = max(bands["south"], yh + clearance)
            windows["south"].append((xl - clearance, xh + clearance))
        elif yh >= height:
            bands["north"] = max(bands["north"], height - yl + clearance)
            windows["north"].append((xl - clearance, xh + clearance))
        elif xl <= 0:
            bands["west"] = max(bands["west"], xh + clearance)
            windows["west"].append((yl - clearance, yh + clearance))
        elif xh >= width:
            bands["east"] = max(bands["east"], width - xl + clearance)
            windows["east"].append((yl - clearance, yh + clearance))
    south, north, west, east = bands["south"], bands["north"], bands["west"], bands["east"]
    rects = [(west, south, width - east, height - north)]
    rects += [(low, 0.0, high, south) for low, high in strip((0.0, width), windows["south"])] if south else []
    rects += [(low, height - north, high, height) for low, high in strip((0.0, width), windows["north"])] if north else []
    rects += [(0.0, low, west, high) for low, high in strip((south, height - north), windows["west"])] if west else []
    rects += [(width - east, low, width, high) for low, high in strip((south, height - north), windows["east"])] if east else []
    return [rect for rect in rects if rect[2] > rect[0] and rect[3] > rect[1]]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract as the router wrote it")
    parser.add_argument("--out", required=True)
    parser.add_argument("--layers", nargs="+", default=[f"M{index}" for index in range(1, 8)])
    parser.add_argument("--clearance", type=float, default=0.048, help="free metal around each edge pin, um")
    args = parser.parse_args()

    print(f"abstract_obstructions: reading {args.lef}", flush=True)
    with open(args.lef) as text:
        lef = text.read()
    width, height = (float(value) for value in re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef, re.M).groups())
    by_layer = {}
    for _, layer, rect in pin_shapes(lef):
        by_layer.setdefault(layer, []).append(rect)

    # Block signal layers around the pins
    lines = ["  OBS"]
    for layer in args.layers:
        rects = obstructions(width, height, by_layer.get(layer, []), args.clearance)
        lines.append(f"    LAYER {layer} ;")
        lines += [f"      RECT {xl:.3f} {yl:.3f} {xh:.3f} {yh:.3f} ;" for xl, yl, xh, yh in rects]
        print(f"abstract_obstructions: {layer} in {len(rects)} rectangles, {len(by_layer.get(layer, []))} pin shapes")
    lines.append("  END")
    rewritten, count = re.subn(r"^  OBS\n.*?^  END\n", "\n".join(lines) + "\n", lef, flags=re.M | re.S)
    if count != 1:
        print(f"abstract_obstructions: FAIL expected one OBS block, found {count}")
        return 1
    with open(args.out, "w") as text:
        text.write(rewritten)
    print(f"abstract_obstructions: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
