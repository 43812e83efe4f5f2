#!/usr/bin/env python3
"""Changed register cones of a patched netlist"""

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
prepare_command = commands.add_parser("prepare", help="copies of both netlists for the equivalence checker")
prepare_command.add_argument("--base", required=True, help="synthesized netlist of the release")
prepare_command.add_argument("--patched", required=True, help="synthesized netlist of the patched copy")
prepare_command.add_argument("--tied", required=True, help="register inputs to tie to 0 in both, a 'cell pin' a line")
prepare_command.add_argument("--golden", required=True)
prepare_command.add_argument("--candidate", required=True)
build_command = commands.add_parser("build", help="edit list that brings the changed cones into the layout")
build_command.add_argument("--base", required=True, help="synthesized netlist of the release")
build_command.add_argument("--patched", required=True, help="synthesized netlist of the patched copy")
build_command.add_argument("--layout", required=True, help="netlist written from the release's routed database")
build_command.add_argument("--changed", required=True, help="register inputs whose function changed, a 'cell pin' a line")
build_command.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
build_command.add_argument("--patch", required=True, help="edit list for the layout session")
build_command.add_argument("--report", required=True)
build_command.add_argument("--prefix", default="eco", help="start of the names of new cells and nets")
args = parser.parse_args()

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
TIE = {"TIEHI": "1'b1", "TIELO": "1'b0"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}


directions = {}
macros = set()


def fail(message):
    print(f"eco_cones: FAIL: {message}")
    sys.exit(1)


def family(master):
    """Cell function without drive strength and threshold, e.g. NAND2 of NAND2xp5_ASAP7_75t_R"""
    match = re.match(r"^(.+?)x(p?\d.*)?_ASAP7_75t_\w+$", master)
    return match.group(1) if match else master


def read_lef(paths):
    """Pin directions of every cell, and the names of the macros"""
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "CLASS" and macro and words[1] == "BLOCK":
                macros.add(macro)
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    print(f"eco_cones: {len(directions)} cells in {len(paths)} LEF files, {len(macros)} of them macros")


def db_name(token):
    """Name of a Verilog identifier in the database, which escapes brackets inside a name"""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


def constant_bits(token):
    width, value = token.split("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return ["1'bx"] * int(width)
    number = int(digits, base)
    return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.cells = {}
        self.vectors = {}
        alias = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        while self.peek() != "module":
            self.take()
        self.take()
        self.top = self.take()
        self.skip_to(";")
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = self.range()
                while True:
                    name = db_name(self.take())
                    if width:
                        self.vectors[name] = width
                    bits = [f"{name}[{bit}]" for bit in width] if width else [name]
                    if word != "wire":
                        for bit in bits:
                            self.ports[bit] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.reference()
                self.expect("=")
                right = self.reference()
                self.expect(";")
                for bit_left, bit_right in zip(left, right):
                    alias[bit_left] = bit_right
            else:
                master = word
                name = db_name(self.take())
                self.expect("(")
                pins = {}
                while self.peek() != ")":
                    self.expect(".")
                    pin = self.take()
                    self.expect("(")
                    bits = self.reference() if self.peek() != ")" else []
                    self.expect(")")
                    if len(bits) == 1 and pin in directions.get(master, {}):
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                    if self.peek() == ",":
                        self.take()
                self.expect(")")
                self.expect(";")
                if master not in directions:
                    fail(f"{path}: no LEF gives the pins of {master} ({name})")
                self.cells[name] = (master, pins)
        self.resolve(alias)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        if self.position >= len(self.tokens):
            fail(f"{self.path}: the netlist ends early")
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, token):
        found = self.take()
        if found != token:
            fail(f"{self.path}: '{token}' expected, '{found}' found near token {self.position}")

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range(self):
        if self.peek() != "[":
            return None
        self.take()
        high = int(self.take())
        self.expect(":")
        low = int(self.take())
        self.expect("]")
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def reference(self):
        """Bits of a net reference, most significant first"""
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.reference()
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = db_name(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        if name in self.vectors:
            return [f"{name}[{bit}]" for bit in self.vectors[name]]
        return [name]

    def resolve(self, alias):
        """Join assigned nets, then find each net's driver and loads"""
        def root(net):
            while net in alias:
                net = alias[net]
            return net
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in list(pins.items()):
                net = root(net)
                pins[pin] = net
                direction = directions[master].get(pin)
                if direction is None:
                    fail(f"{self.path}: {master} has no pin {pin} ({name})")
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            net = root(port)
            self.net_of[port] = net
            if direction == "input":
                self.driver[net] = ("PORT", port)
            else:
                self.loads[net].append(("PORT", port))

    def roots(self):
        """Input pins of registers, clock gates and macros, and the output ports"""
        found = {}
        for name, (master, pins) in self.cells.items():
            if master in macros or SEQUENTIAL.match(master):
                for pin, net in pins.items():
                    if directions[master][pin] == "input":
                        found[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("PORT", port)] = self.net_of[port]
        return found


def is_register(netlist, name):
    master = netlist.cells[name][0]
    return master in macros or SEQUENTIAL.match(master)


# Shape numbers: two nets get the same number when their cones have the same cells,
# pins and leaves. Buffers are seen through, and registers, macros and ports are
# leaves by name, so that a patched cone can take a layout net of the same build.
# Repair in layout rewires and rebuilds some cells under their names, so the shapes
# come from the layout's own netlist, not from the release's synthesis.
shapes = {}


def shape_numbers(netlist):
    numbers = {}

    def key(net):
        if net.startswith("1'b"):
            return ("constant", net), []
        source = netlist.driver.get(net)
        if source is None:
            return ("undriven", net), []
        name, pin = source
        if name == "PORT":
            return ("port", pin), []
        master, pins = netlist.cells[name]
        if is_register(netlist, name):
            return ("register", name, pin), []
        cell = family(master)
        if cell in TIE:
            return ("constant", TIE[cell]), []
        inputs = sorted((p, n) for p, n in pins.items() if directions[master][p] == "input")
        if BUFFER.match(cell):
            return None, [inputs[0][1]]
        return (cell, pin, tuple(p for p, _ in inputs)), [n for _, n in inputs]

    for start in list(netlist.driver) + [n for pins in netlist.cells.values() for n in pins[1].values()]:
        if start in numbers:
            continue
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in numbers:
                continue
            label, children = key(net)
            if not expanded:
                stack.append((net, True))
                for child in children:
                    if child not in numbers:
                        stack.append((child, False))
                continue
            if label is None:
                numbers[net] = numbers[children[0]]
            else:
                full = label + tuple(numbers[child] for child in children)
                numbers[net] = shapes.setdefault(full, len(shapes))
    return numbers


REGISTER_TEXT = re.compile(r"^\s*((?:DFF|SDF)\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)


def registers_in(text):
    """Flops of a netlist by name, each with its cell and the text of its pins"""
    found = {}
    for master, name, pins in REGISTER_TEXT.findall(text):
        found[name[1:] if name.startswith("\\") else name] = (master, pins)
    return found


def tie(text, cell, pin):
    """Tie a pin of a cell to 0"""
    start = None
    for written in (f"\\{cell} ", f" {cell} ", f" {cell}("):
        start = text.find(written)
        if start >= 0:
            break
    if start < 0:
        fail(f"{cell} is not in the netlist")
    end = text.index(");", start)
    statement, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", f".{pin}(1'b0)", text[start:end])
    if count != 1:
        fail(f"{cell} has no pin {pin}")
    return text[:start] + statement + text[end:]


def prepare():
    base_text = open(args.base).read()
    patched_text = open(args.patched).read()
    # Give each register that only one side has an unread stand-in on the other
    # side, so that registers pair one to one; its input then differs
    base_registers = registers_in(base_text)
    patched_registers = registers_in(patched_text)
    standins = 0
    for mine, theirs, side in ((base_registers, patched_registers, "base"), (patched_registers, base_registers, "patched")):
        lines = []
        for name in sorted(set(theirs) - set(mine)):
            master, pins = theirs[name]
            clock = re.search(r"\.CLK\(\s*(\S+?)\s*\)", pins)
            if not clock:
                fail(f"{name} has no clock pin")
            lines.append(f"  wire eco_standin_{standins};\n  {master} \\{name}  (.QN(eco_standin_{standins}), "
                         f".CLK({clock.group(1)}), .D(1'b0));\n")
            standins += 1
        if side == "base":
            base_text = base_text[:base_text.rindex("endmodule")] + "".join(lines) + "endmodule\n"
        else:
            patched_text = patched_text[:patched_text.rindex("endmodule")] + "".join(lines) + "endmodule\n"
    points = [line.split() for line in open(args.tied) if line.strip()]
    for cell, pin in points:
        base_text = tie(base_text, cell, pin)
        patched_text = tie(patched_text, cell, pin)
    open(args.golden, "w").write(base_text)
    open(args.candidate, "w").write(patched_text)
    print(f"eco_cones: {len(points)} register inputs tied, {standins} stand-in registers, "
          f"wrote {args.golden} and {args.candidate}")


class Patch:
    """Edits that give the layout the patched netlist's cones"""

    def __init__(self, patched, layout, new_registers):
        self.patched = patched
        self.layout = layout
        self.new_registers = new_registers
        self.patched_numbers = shape_numbers(patched)
        self.layout_by_shape = {}
        for net, number in shape_numbers(layout).items():
            source = layout.driver.get(net)
            if source and source[0] != "PORT":
                self.layout_by_shape.setdefault(number, net)
        self.added = {}
        self.edits = []
        self.built = {}
        self.nets = 0
        self.reused = 0

    def new_net(self):
        self.nets += 1
        return f"{args.prefix}_net_{self.nets}"

    def layout_net(self, name, pin):
        if name not in self.layout.cells:
            return None
        return self.layout.cells[name][1].get(pin)

    def port_net(self, port):
        """The layout's net behind an input port and its port buffer"""
        net = self.layout.net_of.get(port)
        if net is None:
            fail(f"the layout has no port {port}")
        loads = self.layout.loads.get(net, [])
        if len(loads) == 1 and loads[0][0] != "PORT":
            master, pins = self.layout.cells[loads[0][0]]
            if BUFFER.match(family(master)):
                return next(n for p, n in pins.items() if directions[master][p] == "output")
        return net

    def tie(self, value):
        name = f"{args.prefix}_tie_{len(self.added)}"
        output = self.new_net()
        if value == "1'b1":
            self.added[name] = ("TIEHIx1_ASAP7_75t_R", {"H": output})
        else:
            self.added[name] = ("TIELOx1_ASAP7_75t_R", {"L": output})
        return output

    def build(self, net):
        """Layout net that carries a net of the patched netlist"""
        if net in self.built:
            return self.built[net]
        if net.startswith("1'b"):
            if net == "1'bx":
                fail("an unknown constant drives a changed cone")
            return self.tie(net)
        source = self.patched.driver.get(net)
        if source is None:
            fail(f"{net} has no driver in the patched netlist")
        name, pin = source
        if name == "PORT":
            self.built[net] = self.port_net(pin)
            return self.built[net]
        master, pins = self.patched.cells[name]
        if is_register(self.patched, name):
            found = self.layout_net(name, pin)
            if found is None:
                if name not in self.layout.cells and name not in self.new_registers:
                    fail(f"register {name} is not in the layout")
                found = self.new_net()
                if name in self.layout.cells:
                    self.edits.append(f"connect {name} {pin} {found}")
                    self.layout.cells[name][1][pin] = found
            self.built[net] = found
            return found
        cell = family(master)
        if cell in TIE:
            return self.build(TIE[cell])
        inputs = [(p, n) for p, n in pins.items() if directions[master][p] == "input"]
        if BUFFER.match(cell):
            self.built[net] = self.build(inputs[0][1])
            return self.built[net]

        # Reuse a layout net whose cone is built alike from the same leaves
        found = self.layout_by_shape.get(self.patched_numbers[net])
        if found:
            self.reused += 1
            self.built[net] = found
            return found

        # Add the cell, named by its place in the patch
        new_name = f"{args.prefix}_{len(self.added)}"
        connections = {}
        for output in (p for p in pins if directions[master][p] == "output"):
            connections[output] = self.new_net()
            self.built[pins[output]] = connections[output]
        self.added[new_name] = (master, connections)
        for input_pin, input_net in inputs:
            connections[input_pin] = self.build(input_net)
        return self.built[net]


def build():
    read_lef(args.lef)
    netlists = []
    for path in (args.base, args.patched, args.layout):
        print(f"eco_cones: reading {path}")
        netlists.append(Netlist(path))
        print(f"eco_cones: {len(netlists[-1].cells)} cells")
    base, patched, layout = netlists

    # Registers that the patch adds or removes
    new_registers = sorted(name for name in patched.cells if is_register(patched, name) and name not in base.cells)
    removed_registers = sorted(name for name in base.cells if is_register(base, name) and name not in patched.cells)
    if removed_registers:
        fail(f"registers that the patch removes are not handled: {' '.join(removed_registers)}")

    # Register inputs whose function changed, as the equivalence checker found them
    changed = []
    patched_roots = patched.roots()
    for line in open(args.changed):
        if not line.strip():
            continue
        name, pin = line.split()
        name = name.replace("[", "\\[").replace("]", "\\]")
        if (name, pin) not in patched_roots:
            fail(f"{name}/{pin} is no register input of the patched netlist")
        if pin in CLOCK_PINS:
            fail(f"the clock of {name} changed, which the patch does not handle")
        changed.append((name, pin))
    print(f"eco_cones: {len(changed)} register inputs changed, {len(new_registers)} new registers")

    # Build each changed cone, then the new registers
    sys.setrecursionlimit(100000)
    patch = Patch(patched, layout, new_registers)
    rewired = []
    for name, pin in changed:
        target = patch.build(patched_roots[(name, pin)])
        if name not in new_registers:
            rewired.append((name, pin, patch.layout_net(name, pin), target))
    registers = []
    for name in new_registers:
        master, pins = patched.cells[name]
        clock = None
        connections = {}
        for pin, net in pins.items():
            if pin in CLOCK_PINS:
                source = patched.driver.get(net, ("", ""))
                if source[0] != "PORT":
                    fail(f"{name} is not clocked from a port")
                clock = source[1]
            else:
                connections[pin] = patch.build(net)
        registers.append((name, master, clock, connections))

    # Write the edit list. A net that the layout lacks is made where it is first named.
    with open(args.patch, "w") as out:
        for name, (master, connections) in patch.added.items():
            out.write(f"cell {name} {master} " + " ".join(f"{p}={n}" for p, n in sorted(connections.items())) + "\n")
        for name, master, clock, connections in registers:
            out.write(f"register {name} {master} {clock} " +
                      " ".join(f"{p}={n}" for p, n in sorted(connections.items())) + "\n")
        for edit in patch.edits:
            out.write(edit + "\n")
        for name, pin, old, target in rewired:
            out.write(f"rewire {name} {pin} {target}\n")

    # Report the cones
    with open(args.report, "w") as out:
        out.write("ECO cones\n\n")
        out.write(f"release netlist          {args.base}\n")
        out.write(f"patched netlist          {args.patched}\n")
        out.write(f"layout netlist           {args.layout}\n")
        out.write(f"changed register inputs  {len(changed)}\n")
        out.write(f"new registers            {len(new_registers)}\n")
        out.write(f"cells to add             {len(patch.added) + len(registers)}\n")
        out.write(f"layout nets reused       {patch.reused}\n\n")
        out.write("changed register inputs: register, pin, layout net before, layout net after\n")
        for name, pin, old, target in rewired:
            out.write(f"  {name} {pin} {old} {target}\n")
        out.write("\nnew registers: register, cell, clock\n")
        for name, master, clock, _ in registers:
            out.write(f"  {name} {master} {clock}\n")
        out.write("\ncells to add: name, cell\n")
        for name, (master, _) in patch.added.items():
            out.write(f"  {name} {master}\n")
    print(f"eco_cones: {len(patch.added)} cells and {len(registers)} registers to add, "
          f"{patch.reused} layout nets reused, {len(rewired)} register inputs to rewire")
    print(f"eco_cones: wrote {args.patch} and {args.report}")


if args.command == "prepare":
    prepare()
else:
    build()
