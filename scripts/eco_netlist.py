"""Gate netlists and cell functions for the metal-only ECO"""

import gzip
import random
import re

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE = {"TIEHIx1_ASAP7_75t_R": 1, "TIELOx1_ASAP7_75t_R": 0}


def fail(message):
    raise SystemExit(f"eco_spares: FAIL: {message}")


# Liberty functions

def read_liberty(paths):
    """Output functions and input pins of every cell: {cell: {"inputs": [..], "outputs": {pin: function}}}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            cell = pin = None
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    cells.setdefault(cell, {"inputs": [], "outputs": {}})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and cell and pin:
                    if match.group(1) == "input" and pin not in cells[cell]["inputs"]:
                        cells[cell]["inputs"].append(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
                if match and cell and pin:
                    cells[cell]["outputs"][pin] = match.group(1)
    return cells


def python_function(function):
    """Liberty function to a Python expression on integers used as bit vectors"""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "-1", expression)
    return expression


def verilog_function(function, pins):
    """Liberty function with its pins replaced by Verilog names"""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: pins[match.group(1)], expression)


# Verilog netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bB][01]|\d+|[()\[\]{},;.:=#]")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """A flat gate netlist: cells with pin to net maps, ports, drivers and loads"""

    def __init__(self, path, library):
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.assigns = []
        self.library = library
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("module", "endmodule", "wire"):
                if head == "endmodule" and len(tokens) > 1:
                    tokens = tokens[1:]
                    head = tokens[0]
                else:
                    continue
            if head in ("input", "output"):
                ports = self.inputs if head == "input" else self.outputs
                if len(tokens) > 5 and tokens[1] == "[":
                    high, low = int(tokens[2]), int(tokens[4])
                    for name in tokens[6:]:
                        if name != ",":
                            for bit in range(min(high, low), max(high, low) + 1):
                                ports.append(f"{net_name(name)}[{bit}]")
                else:
                    ports.extend(net_name(name) for name in tokens[1:] if name != ",")
                continue
            if head == "assign":
                self.assigns.append((net_name(tokens[1]), net_name(tokens[3])))
                continue
            if len(tokens) < 3 or tokens[2] != "(":
                continue
            master, name = tokens[0], net_name(tokens[1])
            pins = {}
            index = 3
            while index < len(tokens):
                if tokens[index] == "." and index + 3 < len(tokens):
                    pin = tokens[index + 1]
                    if tokens[index + 3] == ")":
                        pins[pin] = None
                        index += 4
                        continue
                    pins[pin] = net_name(tokens[index + 3])
                    index += 5
                else:
                    index += 1
            self.cells[name] = (master, pins)
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            outputs = self.output_pins(master)
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for target, source in self.assigns:
            self.loads.setdefault(source, []).append(("assign", target))

    def output_pins(self, master):
        if master in self.library:
            return set(self.library[master]["outputs"])
        return {"QN", "Q", "GCLK", "Y", "H", "L"}

    def is_register(self, master):
        return bool(SEQUENTIAL.match(master)) and not master.startswith("ICG")

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if self.is_register(master)}


def macro_outputs(netlist, cells):
    """Output nets of macros, which the simulation takes as free values; cells as the
    floorplan check's read_lefs gives them"""
    nets = {}
    for name, (master, pins) in netlist.cells.items():
        if cells.get(master, {}).get("block"):
            for pin, net in pins.items():
                if net is not None and pin in cells[master]["outputs"]:
                    nets[net] = f"{name}/{pin}"
    return nets


# Random simulation

class Simulation:
    """Bit-parallel values of every net from random inputs, register states and macro outputs"""

    def __init__(self, netlist, width, seed, held, macro_nets, state_names=None):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.held = held
        self.values = {}
        self.macro_nets = macro_nets
        self.state_names = state_names or {}
        self.functions = {}
        for master, cell in netlist.library.items():
            for pin, function in cell["outputs"].items():
                self.functions[(master, pin)] = compile(python_function(function), master, "eval")

    def variable(self, name):
        """The same random word for a name in every simulation with the same seed. The word
        is cut into segments, and in each segment every bit of one register or port takes
        the same density of ones, so that wide decodes and enables are seen both ways."""
        if name in self.held:
            return self.mask if self.held[name] else 0
        group = re.sub(r"\[\d+\]|\$_.*$", "", name)
        generator = random.Random(f"{self.seed}:{name}")
        segments = 64
        size = self.width // segments
        word = 0
        for segment in range(segments):
            density = random.Random(f"{self.seed}:{group}:{segment}").choice((1, 2, 3, 4, 5))
            part = generator.getrandbits(size)
            if density in (1, 5):
                for _ in range(3):
                    other = generator.getrandbits(size)
                    part = part & other if density == 1 else part | other
            elif density in (2, 4):
                other = generator.getrandbits(size)
                part = part & other if density == 2 else part | other
            word |= part << (segment * size)
        return word

    def run(self):
        netlist = self.netlist
        values = self.values
        values["1'b0"] = 0
        values["1'b1"] = self.mask
        for port in netlist.inputs:
            values[port] = self.variable(port)
        for net, name in self.macro_nets.items():
            values[net] = self.variable(name)
        pending = {}
        for name, (master, pins) in netlist.cells.items():
            if netlist.is_register(master):
                state = self.variable("state:" + self.state_names.get(name, name))
                for pin, net in pins.items():
                    if net is None:
                        continue
                    if pin == "QN":
                        values[net] = ~state & self.mask
                    elif pin == "Q":
                        values[net] = state
            elif master.startswith("ICG"):
                for pin, net in pins.items():
                    if pin == "GCLK" and net is not None:
                        values[net] = 0
            elif master in TIE:
                for pin, net in pins.items():
                    if net is not None:
                        values[net] = self.mask if TIE[master] else 0
            elif master in netlist.library and netlist.library[master]["outputs"]:
                pending[name] = (master, pins)
        order = self.order(pending)
        for name in order:
            master, pins = pending[name]
            scope = {pin: values.get(net, 0) if net is not None else 0 for pin, net in pins.items()}
            for pin in netlist.library[master]["outputs"]:
                net = pins.get(pin)
                if net is not None:
                    values[net] = eval(self.functions[(master, pin)], {}, scope) & self.mask
        for target, source in netlist.assigns:
            values[target] = values.get(source, 0)
        return values

    def order(self, pending):
        """Gates in an order where every input is known before its gate"""
        netlist = self.netlist
        waiting = {}
        users = {}
        ready = []
        for name, (master, pins) in pending.items():
            outputs = netlist.library[master]["outputs"]
            count = 0
            for pin, net in pins.items():
                if pin in outputs or net is None:
                    continue
                driver = netlist.drivers.get(net)
                if driver and driver[0] in pending:
                    count += 1
                    users.setdefault(driver[0], []).append(name)
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, ()):
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            fail(f"{len(pending) - len(order)} gates lie on combinational loops")
        return order
