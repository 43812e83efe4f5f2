#!/usr/bin/env python3
"""Check the abstract's pins and outline against the routed DEF"""

import argparse
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__import__("os").path.abspath(__file__)))
from abstract_obstructions import pin_shapes  # noqa: E402

# DEF orientation as a map of a pin's own coordinates
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (-y, x), "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def def_pins(body, units):
    """{pin: set of (layer, rect in nm)} from the PINS section of a DEF."""
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", body, re.M | re.S).group(1)
    for statement in section.split(";"):
        match = re.match(r"\s*- (\S+)", statement)
        if not match:
            continue
        shapes = set()
        for port in re.split(r"\+ PORT\b", statement)[1:] or [statement]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                continue
            origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+ LAYER (\S+)(?: \+ \S+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                corners = [ORIENT[orient](int(x), int(y)) for x, y in ((x1, y1), (x2, y2))]
                xs = [origin_x + x for x, _ in corners]
                ys = [origin_y + y for _, y in corners]
                scale = 1000.0 / units
                shapes.add((layer, tuple(round(value * scale) for value in (min(xs), min(ys), max(xs), max(ys)))))
        pins[match.group(1)] = shapes
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    print(f"check_lef_pins: reading {args.lef} and {args.def_file}", flush=True)
    with open(args.lef) as text:
        lef = text.read()
    with open(args.def_file) as text:
        body = text.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", body).group(1))
    faults = []

    # Compare the outline
    size = tuple(round(float(value) * 1000) for value in re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef, re.M).groups())
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", lef, re.M)
    die = [round(int(value) * 1000 / units) for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body, re.M).groups()]
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        faults.append(f"the LEF origin is {origin.group(1)} {origin.group(2)}, not 0 0")
    if die[:2] != [0, 0] or (die[2], die[3]) != size:
        faults.append(f"the LEF outline is {size[0] / 1000} by {size[1] / 1000} um, the DEF die {die}")
    print(f"check_lef_pins: outline {size[0] / 1000} by {size[1] / 1000} um, ratio {size[0] / size[1]:.3f}")

    # Compare the pin sets
    lef_pins = {}
    for name, layer, rect in pin_shapes(lef):
        lef_pins.setdefault(name, set()).add((layer, tuple(round(value * 1000) for value in rect)))
    reference = def_pins(body, units)
    for name in sorted(set(reference) - set(lef_pins)):
        faults.append(f"{name} is a DEF pin with no LEF pin")
    for name in sorted(set(lef_pins) - set(reference)):
        faults.append(f"{name} is a LEF pin with no DEF pin")

    # Compare each pin's layers and shapes
    checked = 0
    for name in sorted(set(lef_pins) & set(reference)):
        checked += 1
        if lef_pins[name] != reference[name]:
            missing = sorted(reference[name] - lef_pins[name])[:2]
            extra = sorted(lef_pins[name] - reference[name])[:2]
            faults.append(f"{name} differs: DEF has {missing}, LEF has {extra} (nm)")
    layers = sorted({layer for shapes in lef_pins.values() for layer, _ in shapes})
    print(f"check_lef_pins: {checked} pins in both, {len(lef_pins)} in the LEF, {len(reference)} in the DEF, "
          f"on {' '.join(layers)}")

    for fault in faults[:20]:
        print(f"check_lef_pins:   {fault}")
    if faults:
        print(f"check_lef_pins: FAIL {len(faults)} differences")
        return 1
    print("check_lef_pins: PASS every LEF pin matches its DEF pin in layer and position")
    return 0


if __name__ == "__main__":
    sys.exit(main())
