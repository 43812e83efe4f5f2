# Mutant miter with a shared start state

import os
import re

from pyosys import libyosys as ys

reference_file = os.environ["MITER_REFERENCE"]
mutant_file = os.environ["MITER_MUTANT"]
support_files = os.environ["MITER_SUPPORT"].split()
work_dir = os.environ["MITER_DIR"]
output_file = os.environ["MITER_OUTPUT"]
top_name = os.environ.get("MITER_TOP", "cva_project_miter")

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
         "$dffsr", "$dffsre", "$ff"}

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


# Rename the mutant's module
text = open(mutant_file).read()
text, count = re.subn(r"^module cva_project \(", "module cva_project_mutant (", text, flags=re.M)
if count != 1:
    raise SystemExit(f"mutant_miter: module cva_project not found once in {mutant_file}")
renamed_file = os.path.join(work_dir, "cva_project_mutant.sv")
with open(renamed_file, "w") as out:
    out.write(text)

# Elaborate both copies under the miter
run(f"read_slang --top {top_name} " + " ".join([reference_file, renamed_file] + support_files))
run(f"hierarchy -check -top {top_name}")

run("proc")
run("flatten")
# Leave the registers ahead of a memory read port where they are, so that the
# miter's invariants can name each of them
run("memory -nordff")
run("opt_expr")
run("opt_clean")

# Drop the units' own run-time checks, which assume a well-behaved sequencer
top = design.top_module()
dropped = 0
for cell in list(top.cells_.values()):
    if cell.type.str() in ("$assert", "$assume", "$cover", "$check", "$print"):
        if f"{top_name}.sv" not in cell.get_src_attribute():
            top.remove(cell)
            dropped += 1
print(f"mutant_miter: {dropped} checks of the units dropped", flush=True)

# Turn the datapath clock gates into enables on the core clock
# The gate's latch holds the enable of the low phase, so a register behind the gate
# loads at a core clock edge exactly when the enable was high before that edge.
# The latch's hold branch comes out of elaboration as an undefined value, which must be
# folded before the gate is recognized, or the enables read it.
run("opt_expr -mux_undef a:src=*proof_cells.sv*")
run("opt_clean")
run("formalff -declockgate")
run("delete t:$dlatch %co2 t:$and %i t:$dlatch %u")
run("opt_clean -purge")

# Move enables and resets into logic, so that every register reads back through its output
run("dffunmap")

flops = [cell for cell in top.cells_.values() if cell.type.str() in FLOPS]
latches = [cell for cell in top.cells_.values() if "latch" in cell.type.str()]
if latches:
    raise SystemExit(f"mutant_miter: {len(latches)} latches are left after the clock gates were removed")

kinds = {cell.type.str() for cell in flops}
if kinds != {"$dff"}:
    raise SystemExit(f"mutant_miter: registers of kinds {' '.join(sorted(kinds))} are left")

clocks = set()
for cell in flops:
    clock = cell.getPort(ys.IdString("\\CLK")) if cell.hasPort(ys.IdString("\\CLK")) else ys.SigSpec()
    clocks.add(" ".join(bit.wire.name.str() for bit in clock.bits() if bit.wire))
print(f"mutant_miter: {len(flops)} registers on clocks {' '.join(sorted(clocks))}", flush=True)
if clocks != {"\\clk"}:
    raise SystemExit("mutant_miter: a register is left on a gated clock")

# Pair the registers of the two copies bit by bit
def pair_key(name, offset):
    return re.sub(r"\\u_(reference|mutant)\.", "", name), offset


sides = {}
reference_bits = {}
initialized = {name.str() for name, wire in top.wires_.items() if wire.has_attribute(ys.IdString("\\init"))}
start_index = {}
paired = 0
for cell in flops:
    for bit in cell.getPort(ys.IdString("\\Q")).bits():
        name = bit.wire.name.str()
        if name in initialized:
            continue
        key = pair_key(name, bit.offset)
        sides.setdefault(key, []).append(name)
        if name.startswith("\\u_reference."):
            reference_bits[key] = bit
        if key in start_index:
            paired += 1
        else:
            start_index[key] = len(start_index)

# Give each pair one start value
# Every register reads its start value through a multiplexer in the first cycle, so that
# both copies begin in the same arbitrary state. The register itself starts at 0, a
# value that nothing reads, which lets induction pair the registers of the two copies.
start_value = top.Anyseq(ys.IdString("\\miter_start_value"), len(start_index))
started = top.wire(ys.IdString("\\started"))
if started is None:
    raise SystemExit("mutant_miter: the miter has no started register")
apart = set(os.environ.get("MITER_APART", "").split())
merged_bits = 0


def merge_bit(bit):
    name = bit.wire.name.str()
    if not apart or not name.startswith("\\u_mutant.") or name in initialized:
        return False
    key = pair_key(name, bit.offset)
    return key in reference_bits and re.sub(r"\[.*", "", key[0]) not in apart


first_cycle = top.LogicNot(ys.IdString("\\miter_first_cycle"), ys.SigSpec(started))
for number, cell in enumerate(flops):
    q = cell.getPort(ys.IdString("\\Q"))
    bits = q.bits()
    if all(bit.wire.name.str() in initialized for bit in bits):
        continue
    held_wire = top.addWire(ys.IdString(f"\\miter_held_{number}"), q.size())
    held = ys.SigSpec(held_wire)
    start = ys.SigSpec()
    for index, bit in enumerate(bits):
        name = bit.wire.name.str()
        if name in initialized:
            start.append(held.extract(index, 1))
        else:
            key = pair_key(name, bit.offset)
            start.append(start_value.extract(start_index[key], 1))
    cell.setPort(ys.IdString("\\Q"), held)
    merged = [index for index, bit in enumerate(bits) if merge_bit(bit)]
    if not merged:
        top.addMux(ys.IdString(f"\\miter_start_{number}"), held, start, first_cycle, q)
        continue

    # Let the mutant read the reference's copy of a register that must agree, and check
    # that its own copy does
    own = ys.SigSpec(top.addWire(ys.IdString(f"\\miter_own_{number}"), q.size()))
    top.addMux(ys.IdString(f"\\miter_start_{number}"), held, start, first_cycle, own)
    own_bits = ys.SigSpec()
    shared_bits = ys.SigSpec()
    for index, bit in enumerate(bits):
        if index in merged:
            shared = reference_bits[pair_key(bit.wire.name.str(), bit.offset)]
            top.connect(ys.SigSpec(bit.wire, bit.offset, 1), ys.SigSpec(shared.wire, shared.offset, 1))
            own_bits.append(own.extract(index, 1))
            shared_bits.append(ys.SigSpec(shared.wire, shared.offset, 1))
        else:
            top.connect(ys.SigSpec(bit.wire, bit.offset, 1), own.extract(index, 1))
    agrees = top.Eq(ys.IdString(f"\\miter_agrees_{number}"), own_bits, shared_bits)
    top.addAssert(ys.IdString(f"\\miter_check_{number}"), agrees, ys.SigSpec(started))
    merged_bits += len(merged)

print(f"mutant_miter: {paired} register bits of the mutant share their start value with the reference, "
      f"{len(start_index) - paired} have none to share", flush=True)
for key, names in sorted(sides.items()):
    if len(names) != 2:
        print(f"mutant_miter: no pair for {' '.join(names)} bit {key[1]}", flush=True)
if apart:
    registers = {re.sub(r"\[.*", "", key[0]) for key in reference_bits}
    unknown = sorted(apart - registers)
    if unknown:
        raise SystemExit(f"mutant_miter: no register named {' '.join(unknown)}")
    print(f"mutant_miter: {merged_bits} register bits of the mutant read the reference's copy, "
          f"which they must equal", flush=True)
if paired == 0:
    raise SystemExit("mutant_miter: no register of the two copies was paired")

# Let each multiplier of the mutant give the reference's product when its operands match
# A product depends on its operands alone, so this changes no value. It spares the solver
# from proving two multipliers equal bit by bit where the operands agree only under a
# condition.
def source_position(cell):
    place = cell.get_src_attribute().split("|")[0].rpartition(":")[2]
    line, column = place.split("-")[0].split(".")
    return int(line), int(column)


if apart:
    multipliers = {"reference": [], "mutant": []}
    for cell in top.cells_.values():
        if cell.type.str() == "$mul":
            side = "mutant" if "cva_project_mutant.sv" in cell.get_src_attribute() else "reference"
            multipliers[side].append(cell)
    if len(multipliers["reference"]) != len(multipliers["mutant"]):
        raise SystemExit("mutant_miter: the copies have different numbers of multipliers")
    pairs = list(zip(*(sorted(multipliers[side], key=source_position) for side in ("reference", "mutant"))))
    port = {name: ys.IdString(f"\\{name}") for name in "ABY"}
    for number, (reference_cell, mutant_cell) in enumerate(pairs):
        if dict(reference_cell.parameters) != dict(mutant_cell.parameters):
            raise SystemExit(f"mutant_miter: multiplier {number} differs between the copies")
        same_a = top.Eq(ys.IdString(f"\\miter_same_a_{number}"), mutant_cell.getPort(port["A"]),
                        reference_cell.getPort(port["A"]))
        same_b = top.Eq(ys.IdString(f"\\miter_same_b_{number}"), mutant_cell.getPort(port["B"]),
                        reference_cell.getPort(port["B"]))
        same = top.LogicAnd(ys.IdString(f"\\miter_operands_{number}"), same_a, same_b)
        product = mutant_cell.getPort(port["Y"])
        own = ys.SigSpec(top.addWire(ys.IdString(f"\\miter_product_{number}"), product.size()))
        mutant_cell.setPort(port["Y"], own)
        top.addMux(ys.IdString(f"\\miter_shared_{number}"), own, reference_cell.getPort(port["Y"]), same,
                   product)
    print(f"mutant_miter: {len(pairs)} multipliers of the mutant give the reference's product "
          f"when their operands match", flush=True)

run("setundef -zero -init w:miter_held_*")
run("check -assert")
run(f"write_rtlil {output_file}")
