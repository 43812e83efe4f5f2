#!/usr/bin/env python3
"""Clock arrival and port tables of the hand-off views"""

import argparse
import os
import re
import sys

CLOCKS = ("core_clk", "cfg_clk")
CORNERS = ("SS", "FF")

# Budgeted port groups, their clock and how a port name joins them
PORT_GROUPS = (
    ("query", "core_clk", lambda name: name.startswith("qry_") and name != "qry_tready"),
    ("qry_tready", "core_clk", lambda name: name == "qry_tready"),
    ("tap", "core_clk", lambda name: name.startswith("tap_")),
    ("feature", "core_clk", lambda name: name.startswith("feat_")),
    ("result", "core_clk", lambda name: name.startswith("res_")),
    ("AXI4-Lite", "cfg_clk", lambda name: name.startswith("axil_")),
)


class FigureError(Exception):
    pass


def progress(text):
    print(f"view_figures: {text}", flush=True)


def read_lines(path):
    if not os.path.isfile(path):
        raise FigureError(f"missing file {path}")
    with open(path) as text:
        return text.read().splitlines()


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise FigureError(f"{path}:{line_number}: cannot read '{text}' as a number") from None


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    lines = ["  ".join(f"{cell:<{width}}" for cell, width in zip(headings, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines


# Arrival sessions

def read_session(path):
    """The records of one flow/view_arrivals.tcl output"""
    session = {"clocks": {clock: {} for clock in CLOCKS}, "notes": {}}
    for line_number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind in ("release", "corner", "role", "database", "parasitics", "registers") and len(words) == 2:
            session[kind] = words[1]
        elif kind == "note" and len(words) > 2 and words[1] in CLOCKS:
            session["notes"][words[1]] = " ".join(words[2:])
        elif kind == "clock" and len(words) >= 4 and words[1] in CLOCKS:
            clock, item, values = words[1], words[2], words[3:]
            if item in ("source_latency", "port", "reference_pin_arrival") and len(values) == 2:
                record = [number(value, path, line_number) for value in values]
            elif item == "reference" and len(values) == 3:
                record = [values[0]] + [number(value, path, line_number) for value in values[1:]]
            elif item == "mean" and len(values) == 2:
                record = [number(values[0], path, line_number), int(number(values[1], path, line_number))]
            elif item == "reference_mean" and len(values) == 1:
                record = [number(values[0], path, line_number)]
            elif item == "macro_pins" and len(values) == 1:
                record = [int(number(values[0], path, line_number))]
            elif item in ("least", "most", "least_flop", "most_flop") and len(values) == 2:
                record = [number(values[0], path, line_number), values[1]]
            else:
                raise FigureError(f"{path}:{line_number}: cannot read the line '{line}'")
            session["clocks"][clock][item] = record
        else:
            raise FigureError(f"{path}:{line_number}: cannot read the line '{line}'")

    needed = ("source_latency", "port", "reference", "reference_pin_arrival", "mean", "reference_mean", "least", "most",
              "macro_pins", "least_flop", "most_flop")
    for key in ("release", "corner", "database", "parasitics", "registers"):
        if key not in session:
            raise FigureError(f"{path}: no {key} line")
    for clock in CLOCKS:
        missing = [item for item in needed if item not in session["clocks"][clock]]
        if missing:
            raise FigureError(f"{path}: {clock} has no {', '.join(missing)}")
    return session


def read_registers(path):
    """{clock: {pin: (arrival, clock net)}} of every register of the session"""
    found = {clock: {} for clock in CLOCKS}
    for line_number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if len(words) != 4 or words[0] not in CLOCKS:
            raise FigureError(f"{path}:{line_number}: cannot read the line '{line}'")
        found[words[0]][words[1]] = (number(words[2], path, line_number), words[3])
    for clock, pins in found.items():
        if not pins:
            raise FigureError(f"{path}: no registers of {clock}")
    return found


def read_rerouted(path):
    """Names of the nets that the ECO added or routed again, from its splice report"""
    nets = set()
    for line in read_lines(path):
        match = re.match(r"(\S+)\s+(changed|new)\s+\d+\s+[0-9.]+\s+[0-9.]+$", line)
        if match:
            nets.add(match.group(1))
    if not nets:
        raise FigureError(f"{path}: no rerouted nets listed")
    return nets


def register_changes(sessions, rerouted, shown):
    """Rows of the register arrival changes of every release against the first, by clock net"""
    first = sessions[0][0]
    base = {corner: read_registers(session["registers"]) for release, corner, session, _, _ in sessions if release == first}
    rows = []
    moved = []
    for release, corner, session, _, _ in sessions:
        if release == first:
            continue
        registers = read_registers(session["registers"])
        for clock in CLOCKS:
            before = base[corner][clock]
            after = registers[clock]
            common = sorted(set(before) & set(after))
            for pin in sorted(set(after) - set(before)):
                moved.append(f"release {release} at {corner}: {clock} register {pin} on {after[pin][1]} is new "
                             f"({after[pin][0]:.1f} ps)")
            for pin in sorted(set(before) - set(after)):
                moved.append(f"release {release} at {corner}: {clock} register {pin} of release {first} is gone")
            changes = {}
            for pin in common:
                net = after[pin][1] if after[pin][1] == before[pin][1] else f"{before[pin][1]}>{after[pin][1]}"
                changes.setdefault(net, []).append(after[pin][0] - before[pin][0])
            every = [change for values in changes.values() for change in values]

            def row(net, values):
                mark = " (rerouted)" if net in rerouted else ""
                return (release, clock, corner, net + mark, str(len(values)), f"{sum(values) / len(values):+.1f}",
                        f"{min(values):+.1f}", f"{max(values):+.1f}")

            rows.append(row("all registers", every))
            ranked = sorted(changes.items(), key=lambda item: (-abs(sum(item[1]) / len(item[1])), item[0]))
            picked = [item for item in ranked[:shown]]
            picked += [item for item in ranked[shown:] if item[0] in rerouted]
            rows += [row(net, values) for net, values in picked]
    return rows, moved


def read_sdc_header(path):
    """The SS mean clock arrivals that flow/handoff_sdc.tcl writes into the header"""
    header = []
    for line in read_lines(path):
        if not line.startswith("#"):
            break
        header.append(line.lstrip("#").strip())
    match = re.search(r"arrival is ([-0-9.]+) ps for core_clk and ([-0-9.]+) ps for cfg_clk", " ".join(header))
    if not match:
        raise FigureError(f"{path}: no mean clock arrival lines in the header")
    return {"core_clk": float(match.group(1)), "cfg_clk": float(match.group(2))}


def arrivals(args):
    sessions = []
    for release, sdc_path, ss_path, ff_path in args.release:
        progress(f"release {release}: {sdc_path}, {ss_path}, {ff_path}")
        header = read_sdc_header(sdc_path)
        for corner, path in zip(CORNERS, (ss_path, ff_path)):
            session = read_session(path)
            if session["release"] != release or session["corner"] != corner:
                raise FigureError(f"{path} holds release {session['release']} at {session['corner']}, "
                                  f"expected {release} at {corner}")
            sessions.append((release, corner, session, header, sdc_path))

    rows = []
    for clock in CLOCKS:
        for release, corner, session, header, _ in sessions:
            figures = session["clocks"][clock]
            pin, early, late = figures["reference"]
            rows.append((release, clock, corner, pin, f"{early:.1f}", f"{late:.1f}",
                         f"{header[clock]:.1f}" if corner == "SS" else "-",
                         f"{figures['mean'][0]:.1f}", f"{figures['reference_mean'][0]:.1f}",
                         f"{figures['least'][0]:.1f}", figures["least"][1],
                         f"{figures['most'][0]:.1f}", figures["most"][1]))

    lines = ["Clock arrivals of the hand-off views", ""]
    lines.append("Each session reads the release's final database, its own hand-off parasitics of the corner, the")
    lines.append("corner's Liberty and the view constraints with the corner's grade, as the view writer does.")
    lines.append("Times are in ps. The reference early and late arrivals are the view writer's: the reference")
    lines.append("register's arrival minus the clock port's. The register mean, the reference register's own")
    lines.append("figure and the least and most arrivals are sign-off's clock arrival procedures': midway between early and")
    lines.append("late, counted from the clock edge. The SDC header mean is the stand-alone constraints' figure")
    lines.append("at SS, which the constraints writer takes in its own session on the results folder's parasitics.")
    lines.append("")
    lines += table(("release", "clock", "corner", "reference pin", "ref early", "ref late", "SDC header mean",
                    "register mean", "reference", "least", "least pin", "most", "most pin"), rows)
    lines.append("")

    lines.append("Source latency")
    lines.append("")
    counting = {}
    for release, corner, session, _, _ in sessions:
        for clock in CLOCKS:
            figures = session["clocks"][clock]
            key = (clock, tuple(figures["source_latency"]), tuple(figures["port"]), session["notes"].get(clock, ""))
            counting.setdefault(key, []).append(f"{release} {corner}")
    for (clock, source, port, note), where in counting.items():
        lines.append(f"{clock} in {', '.join(where)}: source latency {source[0]:.1f} early and {source[1]:.1f} late, "
                     f"clock port arrival {port[0]:.1f} early and {port[1]:.1f} late.")
        if note:
            lines.append(f"  {note}.")
    lines.append("")
    lines.append("The SDC header mean less the register mean at SS, by release:")
    for release, corner, session, header, _ in sessions:
        if corner == "SS":
            gaps = ", ".join(f"{clock} {header[clock] - session['clocks'][clock]['mean'][0]:+.1f}" for clock in CLOCKS)
            lines.append(f"  {release}: {gaps}")
    lines.append("")

    if len(args.release) > 1:
        rerouted = read_rerouted(args.rerouted) if args.rerouted else set()
        rows, moved = register_changes(sessions, rerouted, args.nets)
        lines.append(f"Register arrival changes against release {sessions[0][0]}")
        lines.append("")
        lines.append("The arrival (sign-off's procedures) of every register common to both releases, by the clock net at its pin:")
        lines.append(f"all registers, then the {args.nets} nets whose registers moved most on average and every")
        lines.append("clock net that the ECO rerouted. Times are in ps.")
        lines.append("")
        lines += table(("release", "clock", "corner", "clock net", "registers", "mean", "least", "most"), rows)
        lines.append("")
        lines += moved or ["No register was added or removed."]
        lines.append("")

    lines.append("Inputs")
    lines.append("")
    for release, corner, session, _, sdc_path in sessions:
        lines.append(f"release {release} at {corner}: {session['database']}, {session['parasitics']}, header of {sdc_path}")
    write_report(args.out, lines)
    progress(f"wrote {args.out} ({len(rows)} rows)")


# Liberty views

TOKEN = re.compile(r'(?P<space>[ \t\r\f]+|\\\n)|(?P<newline>\n)|(?P<comment>/\*.*?\*/)|(?P<string>"[^"\n]*")'
                   r'|(?P<mark>[{}():;,])|(?P<word>[^\s{}():;,"\\]+)', re.S)

MARKS = set("{}():;,")


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.groups = []


def liberty_tokens(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise FigureError(f"{path}:{line}: cannot read the line at '{text[position:position + 30].strip()}'")
        if match.lastgroup in ("word", "mark", "string"):
            tokens.append((match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


def parse_liberty(path):
    if not os.path.isfile(path):
        raise FigureError(f"missing file {path}")
    with open(path) as text:
        tokens = liberty_tokens(text.read(), path)

    def fail(at, message):
        line = tokens[min(at, len(tokens) - 1)][1] if tokens else 0
        raise FigureError(f"{path}:{line}: cannot read the line: {message}")

    def unquote(word):
        return word[1:-1] if word.startswith('"') else word

    def body(at, group):
        while at < len(tokens):
            word, _ = tokens[at]
            if word == "}":
                return at + 1
            if word in MARKS:
                fail(at, f"'{word}' where a name belongs")
            mark = tokens[at + 1][0] if at + 1 < len(tokens) else ""
            if mark == ":":
                if at + 3 >= len(tokens) or tokens[at + 3][0] != ";":
                    fail(at, f"attribute {word} without its value and ';'")
                group.attributes[word] = unquote(tokens[at + 2][0])
                at += 4
            elif mark == "(":
                names = []
                at += 2
                while at < len(tokens) and tokens[at][0] != ")":
                    if tokens[at][0] != ",":
                        names.append(unquote(tokens[at][0]))
                    at += 1
                if at + 1 >= len(tokens):
                    fail(at, f"{word} is not closed")
                after = tokens[at + 1][0]
                if after == "{":
                    child = Group(word, names, tokens[at][1])
                    group.groups.append(child)
                    at = body(at + 2, child)
                elif after == ";":
                    group.attributes[word] = names
                    at += 2
                else:
                    fail(at + 1, f"'{after}' after {word}(...)")
            else:
                fail(at, f"'{mark}' after {word}")
        if group.kind != "file":
            fail(at, f"group {group.kind} opened on line {group.line} is not closed")
        return at

    root = Group("file", [], 1)
    body(0, root)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise FigureError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def interpolate(axis, values, at):
    if len(axis) == 1:
        return values[0]
    for low in range(len(axis) - 1):
        if at <= axis[low + 1] or low == len(axis) - 2:
            break
    span = axis[low + 1] - axis[low]
    return values[low] + (values[low + 1] - values[low]) * (at - axis[low]) / span


def numbers(words, path, line):
    found = []
    for word in words:
        for item in word.replace("\\", "").split(","):
            if item.strip():
                found.append(number(item.strip(), path, line))
    return found


def table_value(group, templates, point, path):
    """A table's value at the operating point, its variables read from the template"""
    template = templates.get(group.names[0] if group.names else "")
    if template is None and group.names and group.names[0] != "scalar":
        raise FigureError(f"{path}:{group.line}: table {group.kind} names no known template")
    variables = []
    axes = []
    for index in (1, 2):
        variable = template.attributes.get(f"variable_{index}") if template else None
        if variable is None:
            continue
        if variable not in point:
            raise FigureError(f"{path}:{group.line}: no operating point for the table variable {variable}")
        axis = group.attributes.get(f"index_{index}") or template.attributes.get(f"index_{index}")
        if axis is None:
            raise FigureError(f"{path}:{group.line}: table {group.kind} has no index_{index}")
        variables.append(variable)
        axes.append(numbers(axis, path, group.line))
    rows = group.attributes.get("values")
    if rows is None:
        raise FigureError(f"{path}:{group.line}: table {group.kind} has no values")
    rows = [numbers([row], path, group.line) for row in rows]
    if len(axes) == 0:
        return rows[0][0]
    if len(axes) == 1:
        if len(rows) != 1 or len(rows[0]) != len(axes[0]):
            raise FigureError(f"{path}:{group.line}: table {group.kind} does not match its index")
        return interpolate(axes[0], rows[0], point[variables[0]])
    if len(rows) != len(axes[0]) or any(len(row) != len(axes[1]) for row in rows):
        raise FigureError(f"{path}:{group.line}: table {group.kind} does not match its indices")
    column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], column, point[variables[0]])


def read_view(path, point):
    """{port: {'direction', kind: [values]}} with the kinds setup, hold, late and early by related clock"""
    progress(f"reading {path}")
    library = parse_liberty(path)
    if library.attributes.get("time_unit") != "1ps" or library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise FigureError(f"{path}: the figures need time in 1ps and capacitance in 1fF")
    templates = {group.names[0]: group for group in library.groups if group.kind == "lu_table_template" and group.names}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise FigureError(f"{path}: expected one cell, found {len(cells)}")

    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins += [member for member in group.groups if member.kind == "pin"]

    ports = {}
    for pin in pins:
        name = pin.names[0]
        arcs = {"direction": pin.attributes.get("direction")}
        for timing in (group for group in pin.groups if group.kind == "timing"):
            clock = timing.attributes.get("related_pin")
            kind = {"setup_rising": "setup", "hold_rising": "hold"}.get(timing.attributes.get("timing_type"))
            if timing.attributes.get("timing_type") == "rising_edge":
                kind = "early" if "sdf_cond" in timing.attributes else "late"
            if kind is None or clock is None:
                continue
            names = ("rise_constraint", "fall_constraint") if kind in ("setup", "hold") else ("cell_rise", "cell_fall")
            tables = [group for group in timing.groups if group.kind in names]
            if not tables:
                raise FigureError(f"{path}:{timing.line}: {kind} arc of {name} has no table")
            for group in tables:
                arcs.setdefault((clock, kind), []).append(table_value(group, templates, point, path))
        ports[name] = arcs
    return ports


def read_top(path):
    """{port: (direction, setup slack, hold slack)} of compare_views.tcl's top timing"""
    slacks = {}
    for line_number, line in enumerate(read_lines(path), 1):
        words = line.split()
        if len(words) != 4 or words[1] not in ("input", "output"):
            raise FigureError(f"{path}:{line_number}: cannot read the line '{line}'")
        slacks[words[0]] = (words[1], number(words[2], path, line_number), number(words[3], path, line_number))
    if not slacks:
        raise FigureError(f"{path}: no ports")
    return slacks


def port_group(name, path):
    for group, clock, member in PORT_GROUPS:
        if member(re.sub(r"\[\d+\]$", "", name)):
            return group, clock
    raise FigureError(f"{path}: port {name} belongs to no budgeted group")


def port_figures(label, folder, corner, point):
    """Worst slacks and Liberty figures of each group: {group: {column: value}}"""
    top_path = os.path.join(folder, "work", "compare", f"top_{corner}.txt")
    lib_path = os.path.join(folder, f"cva_{corner}.lib")
    progress(f"release {label} at {corner}: {top_path}")
    slacks = read_top(top_path)
    view = read_view(lib_path, point)

    figures = {}
    untimed = []
    for name, (direction, setup, hold) in sorted(slacks.items()):
        group, clock = port_group(name, top_path)
        if name not in view:
            raise FigureError(f"{lib_path}: no pin {name} of the {group} group")
        if view[name]["direction"] != direction:
            raise FigureError(f"{lib_path}: {name} is {view[name]['direction']} in the view and {direction} at the top")

        # A port that reaches no register (the low address bits) has neither an arc
        # nor a slack, and is listed apart
        if setup == hold == float("inf") and len(view[name]) == 1:
            untimed.append(name)
            continue
        kinds = ("setup", "hold") if direction == "input" else ("late", "early")
        for kind in kinds:
            if not view[name].get((clock, kind)):
                raise FigureError(f"{lib_path}: {name} of the {group} group has no {kind} arc from {clock}")
        entry = figures.setdefault(group, {})

        def keep(column, value, pick):
            entry[column] = pick(entry[column], value) if column in entry else value

        if direction == "input":
            keep("input setup", setup, min)
            keep("input hold", hold, min)
            keep("setup requirement", max(view[name][(clock, "setup")]), max)
            keep("hold requirement", max(view[name][(clock, "hold")]), max)
        else:
            keep("output setup", setup, min)
            keep("output hold", hold, min)
            keep("clock to output most", max(view[name][(clock, "late")]), max)
            keep("clock to output least", min(view[name][(clock, "early")]), min)
        entry["ports"] = entry.get("ports", 0) + 1
    for group, _, _ in PORT_GROUPS:
        if group not in figures:
            raise FigureError(f"{top_path}: no timed port of the {group} group")
    return figures, untimed


PORT_COLUMNS = ("input setup", "input hold", "output setup", "output hold", "setup requirement", "hold requirement",
                "clock to output most", "clock to output least")


def ports(args):
    point = {"input_net_transition": args.clock_transition_ps, "related_pin_transition": args.clock_transition_ps,
             "constrained_pin_transition": args.data_transition_ps, "total_output_net_capacitance": args.load_ff}
    results = {}
    untimed = {}
    for label, folder in args.release:
        for corner in CORNERS:
            results[label, corner], untimed[label, corner] = port_figures(label, folder, corner, point)

    def cell(figures, column):
        return f"{figures[column]:.1f}" if column in figures else "-"

    rows = []
    changes = []
    labels = [label for label, _ in args.release]
    for group, _, _ in PORT_GROUPS:
        for corner in CORNERS:
            for label in labels:
                figures = results[label, corner][group]
                rows.append((group, corner, label, str(figures["ports"])) + tuple(cell(figures, column) for column in PORT_COLUMNS))
            for label in labels[1:]:
                before = results[labels[0], corner][group]
                after = results[label, corner][group]
                changes.append((group, corner, f"{label} - {labels[0]}") + tuple(
                    f"{after[column] - before[column]:+.1f}" if column in after and column in before else "-"
                    for column in PORT_COLUMNS))

    headings = ("in setup", "in hold", "out setup", "out hold", "setup req", "hold req", "clk-out most", "clk-out least")
    lines = ["Port timing of the hand-off views", ""]
    lines.append("The slacks are the worst of each group's ports at a top of the abstract and the timing view under")
    lines.append("the port budgets (the view comparison's top timing). The requirements and clock-to-output")
    lines.append("times are read from the timing view itself, the worst of the group's ports: setup and hold of")
    lines.append("the inputs, the largest late and the smallest early clock-to-output of the outputs. The view's")
    lines.append(f"tables are read at {args.clock_transition_ps:g} ps of clock transition (the top's clocks are ideal), "
                 f"{args.data_transition_ps:g} ps of data")
    lines.append(f"transition and {args.load_ff:g} fF of output load (the budgets' load). Times are in ps.")
    lines.append("")
    lines += table(("group", "corner", "release", "timed ports") + headings, rows)
    if changes:
        lines.append("")
        lines.append("Changes against release " + labels[0])
        lines.append("")
        lines += table(("group", "corner", "change") + headings, changes)
    lines.append("")
    lines.append("Ports without a path")
    lines.append("")
    for (label, corner), names in untimed.items():
        lines.append(f"release {label} at {corner}: {' '.join(names) if names else 'none'}")
    lines.append("")
    lines.append("Inputs")
    lines.append("")
    for label, folder in args.release:
        lines.append(f"release {label}: {folder}/cva_SS.lib, cva_FF.lib, work/compare/top_SS.txt, top_FF.txt")
    write_report(args.out, lines)
    progress(f"wrote {args.out} ({len(rows)} rows)")


def write_report(path, lines):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path + ".part", "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(path + ".part", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    table_of_arrivals = commands.add_parser("arrivals", help="clock arrival table from the arrival sessions")
    table_of_arrivals.add_argument("--release", nargs=4, action="append", required=True,
                                   metavar=("RELEASE", "SDC", "SS", "FF"),
                                   help="release, its stand-alone functional SDC and its SS and FF session outputs")
    table_of_arrivals.add_argument("--rerouted", help="the ECO's splice report, whose rerouted nets are marked")
    table_of_arrivals.add_argument("--nets", type=int, default=5, help="clock nets listed for each release, clock and corner")
    table_of_arrivals.add_argument("--out", required=True)
    table_of_ports = commands.add_parser("ports", help="port table from the views and their top timing")
    table_of_ports.add_argument("--release", nargs=2, action="append", required=True, metavar=("RELEASE", "HANDOFF"),
                                help="release and its hand-off folder")
    table_of_ports.add_argument("--clock-transition-ps", type=float, default=0.0)
    table_of_ports.add_argument("--data-transition-ps", type=float, default=10.0)
    table_of_ports.add_argument("--load-ff", type=float, default=4.0)
    table_of_ports.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        arrivals(args) if args.command == "arrivals" else ports(args)
    except FigureError as error:
        print(f"view_figures: FAIL: {error}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
