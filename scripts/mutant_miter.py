# Mutant miter with a shared start state

import os
import re

from pyosys import libyosys as ys

reference_file = os.environ["MITER_REFERENCE"]
mutant_file = os.environ["MITER_MUTANT"]
support_files = os.environ["MITER_SUPPORT"].split()
work_dir = os.environ["MITER_DIR"]
output_file = os.environ["MITER_OUTPUT"]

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
run("read_slang --top cva_project_miter " + " ".join([reference_file, renamed_file] + support_files))
run("hierarchy -check -top cva_project_miter")

run("proc")
run("flatten")
run("memory")
run("opt_expr")
run("opt_clean")

# Drop the units' own run-time checks, which assume a well-behaved sequencer
top = design.top_module()
dropped = 0
for cell in list(top.cells_.values()):
    if cell.type.str() in ("$assert", "$assume", "$cover", "$check", "$print"):
        if "cva_project_miter.sv" not in cell.get_src_attribute():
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
    top.addMux(ys.IdString(f"\\miter_start_{number}"), held, start, first_cycle, q)

print(f"mutant_miter: {paired} register bits of the mutant share their start value with the reference, "
      f"{len(start_index) - paired} have none to share", flush=True)
for key, names in sorted(sides.items()):
    if len(names) != 2:
        print(f"mutant_miter: no pair for {' '.join(names)} bit {key[1]}", flush=True)
if paired == 0:
    raise SystemExit("mutant_miter: no register of the two copies was paired")

run("setundef -zero -init w:miter_held_*")
run("check -assert")
run(f"write_rtlil {output_file}")
