"""Pin moves on a DEF and its netlist, for the spare test cases"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "../../scripts"))
from check_floorplan import box, components, nets, read_lefs, sections, spare_use  # noqa: E402

LEF_FOLDER = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")


class Layout:
    """Components, nets and cells of a DEF, with the pin moves kept apart until written."""

    def __init__(self, path):
        self.path = path
        units, _, _, parts = sections(path)
        self.placed = components(parts["COMPONENTS"], units)
        self.connections = nets(parts["NETS"])
        self.cells = read_lefs(LEF_FOLDER)
        self.net_of = {pin: name for name, net in self.connections.items() for pin in net["pins"]}
        self.moves = []
        self.added = []

    def centre(self, name):
        x0, y0, x1, y1 = box(self.cells, *self.placed[name])
        return (x0 + x1) / 2, (y0 + y1) / 2

    def distance(self, first, second):
        (x0, y0), (x1, y1) = self.centre(first), self.centre(second)
        return abs(x0 - x1) + abs(y0 - y1)

    def master(self, name):
        return self.placed[name][0]

    def pins(self, net):
        return self.connections[net]["pins"]

    def driver(self, net):
        for instance, pin in self.pins(net):
            if instance == "PIN" or pin in self.cells[self.master(instance)]["outputs"]:
                return instance, pin
        return None

    def connect(self, instance, pin, net):
        """Take a pin off its net, if it has one, and put it on another, new or not."""
        old = self.net_of.pop((instance, pin), None)
        if old is not None:
            self.connections[old]["pins"].remove((instance, pin))
        if net not in self.connections:
            self.connections[net] = {"pins": [], "use": "SIGNAL"}
            self.added.append(net)
        self.connections[net]["pins"].append((instance, pin))
        self.net_of[(instance, pin)] = net
        self.moves.append((instance, pin, old, net))

    def free_and_used(self):
        return spare_use(self.placed, self.connections, self.cells)

    def write(self, path):
        """The DEF with every changed net's connections written again; wires stay as they were."""
        changed = {net for move in self.moves for net in move[2:] if net is not None}
        with open(self.path) as text:
            lines = text.read().splitlines(keepends=True)
        header = next(index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
        end = next(index for index in range(header, len(lines)) if lines[index].startswith("END NETS"))
        out = lines[:header] + [f"NETS {len(self.connections)} ;\n"]
        index = header + 1
        while index < end:
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            index += 1
            name = lines[first].split()[1]
            if name not in changed:
                out += lines[first:index]
                continue

            # Keep everything from the first property on
            text = "".join(lines[first:index])
            rest = re.search(r"\s\+\s|\s;\s*$", text)
            out.append(self.statement(name, text[rest.start():].lstrip()))
        for name in self.added:
            out.append(self.statement(name, "+ USE SIGNAL ;\n"))
        out += lines[end:]
        with open(path, "w") as text:
            text.writelines(out)

    def statement(self, name, rest):
        groups = [f"( {instance} {pin} )" for instance, pin in self.connections[name]["pins"]]
        rows = [" ".join(groups[start:start + 8]) for start in range(0, len(groups), 8)] or [""]
        return f"    - {name} " + "\n      ".join(rows) + f"\n      {rest}"


def verilog_name(name):
    """A DEF name as the netlist writes it."""
    plain = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_]\w*", plain) or ("\\" not in name and re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", plain)):
        return plain
    return f"\\{plain} "


def edit_netlist(source, target, moves, added):
    """Apply the layout's pin moves to the netlist and declare the new nets."""
    text = open(source).read()
    final = {}
    for instance, pin, _, net in moves:
        final.setdefault(instance, {})[pin] = net
    for instance, pins in final.items():
        name = verilog_name(instance).strip()
        match = re.search(rf"^(\s*)(\w+)\s+{re.escape(name)}\s*\((.*?)\);", text, re.M | re.S)
        if not match:
            raise ValueError(f"no instance {name} in {source}")
        connected = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)))
        connected.update({pin: verilog_name(net) for pin, net in pins.items()})
        body = ",\n    ".join(f".{pin}({net})" for pin, net in sorted(connected.items()))
        suffix = " " if name.startswith("\\") else ""
        text = text[:match.start()] + f"{match.group(1)}{match.group(2)} {name}{suffix} ({body});" + text[match.end():]
    first_wire = re.search(r"^ wire ", text, re.M)
    if not first_wire:
        raise ValueError(f"no wire declaration in {source}")
    declarations = "".join(f" wire {verilog_name(net)};\n" for net in added)
    text = text[:first_wire.start()] + declarations + text[first_wire.start():]
    with open(target, "w") as out:
        out.write(text)
