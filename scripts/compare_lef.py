#!/usr/bin/env python3
"""Compare a block abstract with its reference"""

import argparse
import sys
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


def tokens(path):
    """Words of the LEF with comments removed, and the line of each."""
    words = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.split("#", 1)[0]
            words += [(word, number) for word in line.replace(";", " ; ").split()]
    return words


class Reader:
    def __init__(self, path):
        self.path = path
        self.words = tokens(path)
        self.index = 0

    def peek(self):
        return self.words[self.index][0] if self.index < len(self.words) else None

    def take(self):
        if self.index >= len(self.words):
            raise LefError(f"{self.path} ends early")
        word = self.words[self.index][0]
        self.index += 1
        return word

    def statement(self):
        """The words up to the next semicolon."""
        found = []
        while True:
            word = self.take()
            if word == ";":
                return found
            found.append(word)

    def fail(self, message):
        line = self.words[min(self.index, len(self.words)) - 1][1] if self.words else 0
        raise LefError(f"{self.path} line {line}: {message}")


def number(reader, word):
    try:
        return Decimal(word)
    except InvalidOperation:
        reader.fail(f"{word} is not a number")


def shape(reader, layer, words):
    """A RECT, POLYGON or VIA statement as a key that ignores the order of points."""
    keyword, rest = words[0], words[1:]
    mask = None
    if rest[:1] == ["MASK"]:
        mask, rest = rest[1], rest[2:]
    if rest[:1] == ["ITERATE"]:
        reader.fail(f"{keyword} ITERATE is not read")
    values = [number(reader, word) for word in rest] if keyword != "VIA" else rest
    if keyword == "RECT":
        if len(values) != 4:
            reader.fail("RECT needs four numbers")
        x1, y1, x2, y2 = values
        return ("RECT", layer, mask, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if keyword == "POLYGON":
        if len(values) < 6 or len(values) % 2:
            reader.fail("POLYGON needs three or more points")
        points = list(zip(values[0::2], values[1::2]))
        if points[0] == points[-1]:
            points.pop()

        # Start at the lowest point and run counterclockwise
        area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
        if area < 0:
            points.reverse()
        start = points.index(min(points))
        return ("POLYGON", layer, mask, tuple(points[start:] + points[:start]))
    if keyword == "VIA":
        if len(values) != 3:
            reader.fail("VIA needs a point and a name")
        return ("VIA", values[2], mask, (number(reader, values[0]), number(reader, values[1])))
    reader.fail(f"{keyword} is not read in a port or obstruction")


def geometry(reader):
    """Shapes of a PORT or OBS block, up to its END."""
    shapes, layer = [], None
    while True:
        if reader.peek() == "END":
            reader.take()
            return shapes
        words = reader.statement()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON", "VIA"):
            if layer is None and words[0] != "VIA":
                reader.fail(f"{words[0]} before any LAYER")
            shapes.append(shape(reader, layer, words))
        elif words[0] not in ("WIDTH", "CLASS"):
            reader.fail(f"{words[0]} is not read in a port or obstruction")


def read_pin(reader, name):
    pin = {"direction": None, "use": "SIGNAL", "ports": [], "other": []}
    while True:
        word = reader.peek()
        if word == "END":
            reader.take()
            if reader.take() != name:
                reader.fail(f"PIN {name} ends with another name")
            return pin
        if word == "PORT":
            reader.take()
            pin["ports"].append(geometry(reader))
            continue
        words = reader.statement()
        if words[0] == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif words[0] == "USE":
            pin["use"] = words[1]
        else:
            pin["other"].append(" ".join(words))


def read_lef(path):
    """The one macro of an abstract: size, pins and obstructions by layer."""
    reader = Reader(path)
    macros = []
    while reader.peek() is not None:
        word = reader.peek()
        if word == "UNITS":
            reader.take()
            while reader.peek() != "END":
                reader.statement()
            reader.take()
            reader.take()
        elif word == "MACRO":
            reader.take()
            macros.append(read_macro(reader, reader.take()))
        elif word == "END":
            reader.take()
            if reader.take() != "LIBRARY":
                reader.fail("END outside any block")
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            reader.statement()
        else:
            reader.fail(f"{word} is not read at the top of an abstract")
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, not one")
    return macros[0]


def read_macro(reader, name):
    macro = {"name": name, "size": None, "origin": (Decimal(0), Decimal(0)), "class": None,
             "pins": {}, "obstructions": []}
    while True:
        word = reader.take()
        if word == "END":
            if reader.take() != name:
                reader.fail(f"MACRO {name} ends with another name")
            return macro
        if word == "PIN":
            pin = reader.take()
            if pin in macro["pins"]:
                reader.fail(f"PIN {pin} appears twice")
            macro["pins"][pin] = read_pin(reader, pin)
        elif word == "OBS":
            macro["obstructions"] += geometry(reader)
        else:
            words = [word] + reader.statement()
            if word == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    reader.fail("SIZE needs width BY height")
                macro["size"] = (number(reader, words[1]), number(reader, words[3]))
            elif word == "ORIGIN":
                macro["origin"] = (number(reader, words[1]), number(reader, words[2]))
            elif word == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif word not in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                reader.fail(f"{word} is not read in a macro")


def describe(key):
    kind, layer, mask, values = key
    if kind == "POLYGON":
        text = " ".join(f"{x} {y}" for x, y in values)
    else:
        text = " ".join(str(value) for value in values)
    return f"{layer} {kind}{' MASK ' + mask if mask else ''} {text}"


def show(value):
    return " by ".join(str(part) for part in value) if isinstance(value, tuple) else str(value)


def pin_faults(name, reference, new):
    """What differs between two versions of one pin."""
    faults = []
    for field in ("direction", "use", "other"):
        if reference[field] != new[field]:
            faults.append(f"{field} {reference[field]} in the reference, {new[field]} in the new LEF")
    if len(reference["ports"]) != len(new["ports"]):
        faults.append(f"{len(reference['ports'])} ports in the reference, {len(new['ports'])} in the new LEF")
    reference_shapes = {key for port in reference["ports"] for key in port}
    new_shapes = {key for port in new["ports"] for key in port}
    lost = sorted(reference_shapes - new_shapes, key=str)
    gained = sorted(new_shapes - reference_shapes, key=str)
    if lost or gained:
        faults.append(f"shapes differ, {len(lost)} lost and {len(gained)} gained")
    faults += [f"lost {describe(key)}" for key in lost[:2]] + [f"gained {describe(key)}" for key in gained[:2]]
    return faults


def spans(key, middle):
    """Y intervals of a shape on the vertical line x = middle."""
    kind, _, _, values = key
    if kind == "RECT":
        x1, y1, x2, y2 = values
        return [(y1, y2)] if x1 < middle < x2 else []
    points = list(values)
    crossings = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 != x2 and y1 != y2:
            raise LefError(f"a polygon obstruction has a slanted edge at {x1} {y1}")
        if y1 == y2 and min(x1, x2) < middle < max(x1, x2):
            crossings.append(y1)
    crossings.sort()
    return list(zip(crossings[0::2], crossings[1::2]))


def merge(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], high))
        else:
            merged.append((low, high))
    return merged


def overlap_length(first, second):
    total, i, j = Decimal(0), 0, 0
    while i < len(first) and j < len(second):
        low = max(first[i][0], second[j][0])
        high = min(first[i][1], second[j][1])
        if high > low:
            total += high - low
        if first[i][1] < second[j][1]:
            i += 1
        else:
            j += 1
    return total


def bounds(key):
    kind, _, _, values = key
    if kind == "RECT":
        return values[0], values[2]
    xs = [x for x, _ in values]
    return min(xs), max(xs)


def regions(reference_shapes, new_shapes):
    """Areas of both regions and the area of the new one outside the reference, with a place it pokes out."""
    shapes = sorted([(bounds(key), side, key) for side, keys in (("reference", reference_shapes), ("new", new_shapes))
                     for key in keys], key=lambda entry: entry[0])
    edges = sorted({x for (low, high), _, key in shapes
                    for x in ((low, high) if key[0] == "RECT" else (x for x, _ in key[3]))})
    areas = {"reference": Decimal(0), "new": Decimal(0), "outside": Decimal(0)}
    first_outside = None
    active, next_shape = [], 0
    for left, right in zip(edges, edges[1:]):

        # Keep the shapes that span this slab
        while next_shape < len(shapes) and shapes[next_shape][0][0] <= left:
            active.append(shapes[next_shape])
            next_shape += 1
        active = [entry for entry in active if entry[0][1] >= right]

        # Measure both regions across the slab
        middle = (left + right) / 2
        reference_spans = merge(span for _, side, key in active if side == "reference" for span in spans(key, middle))
        new_spans = merge(span for _, side, key in active if side == "new" for span in spans(key, middle))
        width = right - left
        new_length = sum((high - low for low, high in new_spans), Decimal(0))
        outside = new_length - overlap_length(new_spans, reference_spans)
        areas["reference"] += width * sum((high - low for low, high in reference_spans), Decimal(0))
        areas["new"] += width * new_length
        areas["outside"] += width * outside
        if outside > 0 and first_outside is None:
            first_outside = (left, right)
    return areas, first_outside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="abstract that the new one must match")
    parser.add_argument("--lef", required=True, help="new abstract")
    args = parser.parse_args()

    # Read both abstracts
    print(f"compare_lef: reading {args.reference} and {args.lef}", flush=True)
    try:
        reference = read_lef(args.reference)
        new = read_lef(args.lef)
    except (OSError, LefError) as error:
        print(f"compare_lef: {error}")
        print("compare_lef: FAIL (an abstract cannot be read)")
        return 1
    faults = []

    # Compare the outline
    for field in ("name", "class", "size", "origin"):
        if reference[field] != new[field]:
            faults.append(f"{field} differs")
            print(f"compare_lef: {field} is {show(reference[field])} in the reference "
                  f"and {show(new[field])} in the new LEF")
    width, height = new["size"] or (0, 0)
    print(f"compare_lef: macro {new['name']}, {width} by {height} um")

    # Compare the pins
    lost = sorted(set(reference["pins"]) - set(new["pins"]))
    gained = sorted(set(new["pins"]) - set(reference["pins"]))
    if lost:
        print(f"compare_lef: {len(lost)} pins only in the reference: {' '.join(lost[:20])}")
    if gained:
        print(f"compare_lef: {len(gained)} pins only in the new LEF: {' '.join(gained[:20])}")
    common = sorted(set(reference["pins"]) & set(new["pins"]))
    supplies = [name for name in common if new["pins"][name]["use"] in ("POWER", "GROUND")]
    shape_count = sum(len(port) for name in common for port in new["pins"][name]["ports"])
    print(f"compare_lef: {len(common)} pins in both, {len(supplies)} of them supplies, {shape_count} pin shapes")
    differing = []
    for name in common:
        pin_differences = pin_faults(name, reference["pins"][name], new["pins"][name])
        if pin_differences:
            differing.append(name)
            for fault in pin_differences:
                print(f"compare_lef: pin {name}: {fault}")
    if lost or gained:
        faults.append(f"pins in one LEF only: {' '.join((lost + gained)[:10])}")
    if differing:
        faults.append(f"pins differ: {' '.join(differing[:10])}"
                      + (f" and {len(differing) - 10} more" if len(differing) > 10 else ""))

    # Compare the obstructions layer by layer
    by_layer = {}
    for side in ("reference", "new"):
        source = reference if side == "reference" else new
        for key in source["obstructions"]:
            if key[0] == "VIA":
                print(f"compare_lef: a via obstruction in the {side} LEF cannot be compared")
                faults.append("via obstruction")
                continue
            by_layer.setdefault(key[1], {"reference": [], "new": []})[side].append(key)
    grown = []
    for layer in sorted(by_layer):
        try:
            areas, place = regions(by_layer[layer]["reference"], by_layer[layer]["new"])
        except LefError as error:
            print(f"compare_lef: {layer}: {error}")
            faults.append(f"{layer} obstruction unread")
            continue
        verdict = "inside the reference" if areas["outside"] == 0 else \
            f"{areas['outside']} um2 outside the reference, first between x {place[0]} and {place[1]}"
        print(f"compare_lef: obstruction {layer:4s} reference {areas['reference']:13.3f} um2  "
              f"new {areas['new']:13.3f} um2  {verdict}")
        if areas["outside"] > 0:
            grown.append(layer)
    if grown:
        faults.append(f"obstructions grow on {' '.join(grown)}")

    if faults:
        print(f"compare_lef: FAIL ({'; '.join(faults)})")
        return 1
    print("compare_lef: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
