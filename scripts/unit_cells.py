#!/usr/bin/env python3
# Cell counts by unit

import argparse
import re
import sys

UNITS = [
    "cva_mac_lane",
    "cva_score_tree",
    "cva_normalize",
    "cva_softmax",
    "cva_stream_out",
    "cva_sequencer",
    "cva_bilinear",
    "cva_project",
    "cva_feat_rx",
    "cva_stream_in",
    "cva_cfg",
]
TOP = "cva"
HIERARCHY = "design hierarchy"

SECTION = re.compile(r"^=== (.+) ===$")
PORTS = re.compile(r"^\s+\d+\s+- ports$")
PORT_BITS = re.compile(r"^\s+\d+\s+- port bits$")
CELLS = re.compile(r"^\s+(\d+)\s+([0-9.]+) cells$")
CELL = re.compile(r"^\s+(\d+)\s+([0-9.]+)\s+(\S+)$")
SUBMODULES = re.compile(r"^\s+(\d+)\s+- submodules$")
SUBMODULE = re.compile(r"^\s+(\d+)\s+-\s+(\S+)$")
CHIP_AREA = re.compile(r"^\s+Chip area for (?:top )?module '\\?(.+)': ([0-9.]+)$")
SEQUENTIAL = re.compile(r"^\s+of which used for sequential elements: [0-9.]+ \([0-9.]+%\)$")
GENERATED = re.compile(r"^generated-by: ")
STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
MACRO = re.compile(r"^fake\w+$")


def fail(message):
    sys.exit(f"unit_cells: {message}")


class Module:
    def __init__(self, name):
        self.name = name
        self.cells = {}
        self.submodules = {}
        self.count = None
        self.area = None
        self.chip_area = None


def read_report(path):
    """Read a cell report by module into a dict of Module by name."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    print(f"unit_cells: reading {path}", file=sys.stderr)

    modules = {}
    module = None
    in_submodules = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if not line.strip() or GENERATED.match(line):
            continue
        match = SECTION.match(line)
        if match:
            module = Module(match.group(1))
            if module.name in modules:
                fail(f"{where}: module {module.name} is listed twice")
            modules[module.name] = module
            in_submodules = False
            continue
        if module is None:
            fail(f"{where}: line before the first module: {line.strip()}")
        if PORTS.match(line) or PORT_BITS.match(line) or SEQUENTIAL.match(line):
            continue
        match = CELLS.match(line)
        if match:
            module.count = int(match.group(1))
            module.area = float(match.group(2))
            continue
        match = SUBMODULES.match(line)
        if match:
            in_submodules = True
            continue
        match = SUBMODULE.match(line)
        if match and in_submodules:
            module.submodules[match.group(2)] = int(match.group(1))
            continue
        match = CELL.match(line)
        if match and not in_submodules:
            module.cells[match.group(3)] = (int(match.group(1)), float(match.group(2)))
            continue
        match = CHIP_AREA.match(line)
        if match:
            module.chip_area = float(match.group(2))
            continue
        fail(f"{where}: unparsed line: {line.strip()}")

    if not modules:
        fail(f"{path}: no module in the report")
    for module in modules.values():
        if module.count is None or module.chip_area is None:
            fail(f"{path}: module {module.name} has no cell count or no area")
        listed = sum(count for count, area in module.cells.values())
        if listed != module.count:
            fail(f"{path}: module {module.name} lists {listed} cells against its count of {module.count}")
        if abs(module.area - module.chip_area) > 0.01:
            fail(f"{path}: module {module.name} gives the area {module.area} and {module.chip_area}")
    return modules


def classify(cell):
    """Return the kind of a cell: buffer, tie, register, logic or macro."""
    match = STANDARD_CELL.match(cell)
    if not match:
        if MACRO.match(cell):
            return "macro"
        fail(f"unknown cell {cell}")
    base = match.group(1)
    if base.startswith("BUF"):
        return "buffer"
    if base.startswith("TIE"):
        return "tie"
    if base.startswith("DFF"):
        return "register"
    return "logic"


def figures(cells):
    """Sum a cell list into instances, buffers, ties, registers, macros, area and SLVT cells."""
    totals = dict(instances=0, buffer=0, tie=0, register=0, macro=0, logic=0, area=0.0, slvt=0)
    for cell, (count, area) in cells.items():
        kind = classify(cell)
        totals["area"] += area
        if kind == "macro":
            totals["macro"] += count
            continue
        totals["instances"] += count
        totals[kind] += count
        if cell.endswith("_SL"):
            totals["slvt"] += count
    totals["logic cells"] = totals["instances"] - totals["buffer"] - totals["tie"]
    return totals


def flat_totals(path):
    modules = read_report(path)
    if list(modules) != [TOP]:
        fail(f"{path}: a flat report must hold {TOP} alone, not {', '.join(modules)}")
    return figures(modules[TOP].cells)


def unit_of(name):
    for unit in UNITS:
        if name == unit or name.startswith(unit + "$") or name.startswith(unit + "__"):
            return unit
    return None


def unit_totals(path, lanes):
    """Logic cells by unit, each module times its instances, and the top's own rest."""
    modules = read_report(path)
    if TOP not in modules:
        fail(f"{path}: no module {TOP}")
    hierarchy = modules.pop(HIERARCHY, None)
    if hierarchy is None:
        fail(f"{path}: no section for the design hierarchy")

    # Count the instances of each module from the top down
    instances = {TOP: 1}
    pending = [TOP]
    while pending:
        parent = pending.pop()
        for child, count in modules[parent].submodules.items():
            if child not in modules:
                fail(f"{path}: {parent} holds {child}, which the report does not list")
            instances[child] = instances.get(child, 0) + instances[parent] * count
            pending.append(child)

    rows = dict((unit, 0) for unit in UNITS)
    rows[TOP] = 0
    whole = 0
    for name, module in modules.items():
        unit = TOP if name == TOP else unit_of(name)
        if unit is None:
            fail(f"{path}: module {name} is not one of the units")
        if name not in instances:
            fail(f"{path}: module {name} has no instance under {TOP}")
        rows[unit] += figures(module.cells)["logic cells"] * instances[name]
        whole += module.count * instances[name]
    if whole != hierarchy.count:
        fail(f"{path}: the modules add up to {whole} cells against {hierarchy.count} in the hierarchy")
    missing = [unit for unit in UNITS if not any(unit_of(name) == unit for name in modules)]
    if missing:
        fail(f"{path}: no module for {', '.join(missing)}")
    found = sum(instances[name] for name in modules if unit_of(name) == "cva_mac_lane")
    print(f"unit_cells: {path}: {len(modules)} modules, {found} MAC lanes", file=sys.stderr)
    if found != lanes:
        fail(f"{path}: {found} MAC lanes where {lanes} were expected")
    return rows


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Totals of the flat synthesis and logic cells by unit")
    parser.add_argument("--flat-32", required=True, help="flat cell report at 32 lanes")
    parser.add_argument("--flat-16", required=True, help="flat cell report at 16 lanes")
    parser.add_argument("--units-32", required=True, help="cell report by module at 32 lanes")
    parser.add_argument("--units-16", required=True, help="cell report by module at 16 lanes")
    arguments = parser.parse_args()

    # Total the flat synthesis
    flat = [flat_totals(arguments.flat_32), flat_totals(arguments.flat_16)]
    totals = [
        ("instances", lambda t: f"{t['instances']:,}"),
        ("buffers", lambda t: f"{t['buffer']:,}"),
        ("ties", lambda t: f"{t['tie']:,}"),
        ("logic cells", lambda t: f"{t['logic cells']:,}"),
        ("registers", lambda t: f"{t['register']:,}"),
        ("macros", lambda t: f"{t['macro']:,}"),
        ("cell area", lambda t: f"{t['area']:,.0f} um2"),
        ("SLVT share", lambda t: f"{100.0 * t['slvt'] / t['instances']:.1f} %"),
    ]
    rows = [[label] + [show(side) for side in flat] for label, show in totals]
    print(table(["figure", "32 lanes", "16 lanes"], rows))
    print()

    # Count logic cells by unit with the hierarchy kept
    units = [unit_totals(arguments.units_32, 32), unit_totals(arguments.units_16, 16)]
    rows = []
    for unit in UNITS + [TOP]:
        if unit == "cva_mac_lane":
            label = "``cva_mac_lane`` (all lanes)"
        elif unit == TOP:
            label = "``cva`` (top-level rest)"
        else:
            label = f"``{unit}``"
        rows.append([label] + [f"{side[unit]:,}" for side in units])
    rows.append(["total"] + [f"{sum(side.values()):,}" for side in units])
    print(table(["unit", "32 lanes", "16 lanes"], rows))


if __name__ == "__main__":
    main()
