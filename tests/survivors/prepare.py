import argparse
import re
import sys

from pyosys import libyosys as ys

parser = argparse.ArgumentParser(prog="prepare.py")
parser.add_argument("--unit", required=True)
parser.add_argument("--original", required=True)
parser.add_argument("--mutant", required=True)
parser.add_argument("--support", nargs="*", default=[])
parser.add_argument("--miter", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--liberty", required=True)
parser.add_argument("--set", nargs="*", default=[], help="NAME=VALUE parameters of the miter")
parser.add_argument("--power-up", choices=["free", "zero", "all"], default="free")
parser.add_argument("--cut", help="module whose instances in both copies are replaced by free inputs")
parser.add_argument("--lemma", action="store_true",
                    help="also assert that every register is equal in both copies once the miter has settled")
parser.add_argument("--output", required=True)
args = parser.parse_args(sys.argv[1:])

design = ys.Design()


def run(command):
    ys.run_pass(command, design)


def name(text):
    return ys.IdString(text)


def signal_key(signal):
    return tuple((bit.wire.name.str(), bit.offset) if bit.is_wire() else str(bit.data) for bit in signal.bits())


def enable_of(register):
    enable = register.getPort(name("\\EN"))
    if register.getParam(name("\\EN_POLARITY")).as_bool():
        return enable
    return module.Not(name(f"$enable_high${register.name.str()}"), enable)


# READ AND FLATTEN

run(f"read_liberty -lib -ignore_miss_func {args.liberty}")
run("read_verilog " + " ".join(args.support))
run(f"read_verilog {args.original}")
run(f"rename {args.unit} original_unit")
run(f"read_verilog {args.mutant}")
run(f"rename {args.unit} mutant_unit")
run(f"read_verilog -formal -sv {args.miter}")
for setting in args.set:
    parameter, value = setting.split("=")
    run(f"chparam -set {parameter} {value} {args.top}")
run(f"hierarchy -check -top {args.top}")
run("proc")

# CUT INSTANCES

# The named instances go from both copies, and their outputs become free
# inputs of the miter shared by both. Where the instances' outputs are
# registered and their inputs can only differ after an output of the unit
# has (the canceller's lanes), the cut miter can do all that the unit can up
# to its first difference, and more. A difference found with it must then be
# confirmed on the whole unit.
def watch_input(copies, cell, port):
    top = design.top_module()
    width = cell.getPort(port).size()
    link = "cut_input_" + re.sub(r"\W+", "_", f"{cell.name.str()[1:]}_{port.str()[1:]}")
    sides = []
    for copy, (instance, unit) in copies.items():
        twin = unit.cell(cell.name)
        exported = unit.addWire(name("\\" + link), width)
        exported.port_output = True
        unit.connect(ys.SigSpec(exported), twin.getPort(port))
        wire = top.addWire(name(f"\\{copy[1:]}_{link}"), width)
        instance.setPort(name("\\" + link), ys.SigSpec(wire))
        sides.append(ys.SigSpec(wire))
    return sides


# The cut instances only act alike in both copies while their inputs agree, so
# every input of a cut instance is compared like an output of the unit.
def assert_watched(watched):
    top = design.top_module()
    loaded = top.wire(name("\\loaded"))
    for number, (left, right) in enumerate(watched):
        equal = top.Eq(name(f"$cut_input_equal${number}"), left, right)
        top.addAssert(name(f"$cut_input${number}"), equal, ys.SigSpec(loaded))
    print(f"prepare.py: {len(watched)} inputs of cut instances compared")


def cut_instances(module_prefix):
    top = design.top_module()
    copies = {}
    for cell in list(top.cells_.values()):
        if cell.name.str() in ("\\original", "\\mutant"):
            copies[cell.name.str()] = (cell, design.module(cell.type))
    cut = 0
    for cell in list(copies["\\mutant"][1].cells_.values()):
        if not cell.type.str().replace("$paramod\\", "").lstrip("\\").startswith(module_prefix):
            continue
        inner = design.module(cell.type)
        for port in list(cell.connections().keys()):
            if not inner.wire(port).port_output:
                continue
            width = cell.getPort(port).size()
            link = name("\\shared_" + re.sub(r"\W+", "_", f"{cell.name.str()[1:]}_{port.str()[1:]}"))
            wire = top.addWire(link, width)
            wire.port_input = True
            for instance, unit in copies.values():
                twin = unit.cell(cell.name)
                if twin is None:
                    sys.exit(f"prepare.py: {unit.name.str()} has no {cell.name.str()}")
                imported = unit.addWire(link, width)
                imported.port_input = True
                unit.connect(twin.getPort(port), ys.SigSpec(imported))
                instance.setPort(link, ys.SigSpec(wire))
            cut += 1
        for port in list(cell.connections().keys()):
            if inner.wire(port).port_input:
                watched.append(watch_input(copies, cell, port))
        for instance, unit in copies.values():
            unit.remove(unit.cell(cell.name))
    for instance, unit in copies.values():
        unit.fixup_ports()
    top.fixup_ports()
    print(f"prepare.py: {cut} outputs of {module_prefix} instances cut")


watched = []
if args.cut:
    cut_instances(args.cut)
    assert_watched(watched)

run("flatten")
run("memory -nomap")
module = design.top_module()

# With a power-up of zero the arrays stay memories, which simulate faster
if args.power_up == "zero":
    for cell in list(module.cells_.values()):
        if cell.type.str() == "$mem_v2":
            bits = cell.getParam(name("\\WIDTH")).as_int() * cell.getParam(name("\\SIZE")).as_int()
            cell.setParam(name("\\INIT"), ys.Const(0, bits))
else:
    run("memory_map")
run("opt_clean")

cells = list(module.cells_.values())
registers = [cell for cell in cells if cell.is_builtin_ff()]

# CLOCK GATES

# The kit's latch gate passes an edge when GATE or SCE was high before it,
# so each register behind it becomes a register with that enable.
gates = {}
for cell in cells:
    if cell.type.str() == "\\sg13g2_slgcp_1":
        gates[signal_key(cell.getPort(name("\\GCLK")))] = cell

enabled_types = {"$dff": "$dffe", "$adff": "$adffe", "$dffe": "$dffe", "$adffe": "$adffe"}
moved = 0
for register in registers:
    gate = gates.get(signal_key(register.getPort(name("\\CLK"))))
    if gate is None:
        continue
    kind = register.type.str()
    if kind not in enabled_types:
        sys.exit(f"prepare.py: {register.name.str()} ({kind}) sits behind a clock gate")
    enable = module.Or(name(f"$gate_enable${register.name.str()}"),
                       gate.getPort(name("\\GATE")), gate.getPort(name("\\SCE")))
    if register.hasPort(name("\\EN")):
        enable = module.And(name(f"$both_enables${register.name.str()}"), enable_of(register), enable)
    register.type = name(enabled_types[kind])
    register.setPort(name("\\EN"), enable)
    register.setParam(name("\\EN_POLARITY"), ys.Const(1, 1))
    register.setPort(name("\\CLK"), gate.getPort(name("\\CLK")))
    moved += 1

gated_clocks = set(gates)
for gate in gates.values():
    module.remove(gate)
for cell in module.cells_.values():
    for port, signal in cell.connections().items():
        if cell.input(port) and signal_key(signal) in gated_clocks:
            sys.exit(f"prepare.py: {cell.name.str()} ({cell.type.str()}) still reads a gated clock")
print(f"prepare.py: {len(gates)} clock gates turned into enables of {moved} registers")

# POWER-UP STATE

# Registers that no reset sets, the SRAM arrays among them, take a free value
# in the miter's first cycle, the same value in both copies. With zero they
# keep their start value of zero instead. With all, every register of the
# copies and of the miter's environment takes one, for a step from any state
# in which the copies agree.
miter_counters = ("\\loaded", "\\reset_count", "\\settle_count")
loaded_types = ("$dff", "$dffe", "$adff", "$adffe") if args.power_up == "all" else ("$dff", "$dffe")
unreset = []
for register in registers:
    if register.type.str() not in loaded_types:
        continue
    keys = []
    for bit in register.getPort(name("\\Q")).bits():
        if not bit.is_wire():
            break
        wire = bit.wire.name.str()
        copy, _, path = wire.partition(".")
        if copy in ("\\original", "\\mutant") and not bit.wire.has_attribute(name("\\init")):
            keys.append((path, bit.offset))
        elif args.power_up == "all" and "." not in wire and wire not in miter_counters:
            keys.append((wire, bit.offset))
        else:
            break
    else:
        unreset.append((register, keys))

if args.power_up in ("free", "all") and unreset:
    loaded = module.wire(name("\\loaded"))
    if loaded is None:
        sys.exit("prepare.py: the miter has no wire named loaded")
    index = {}
    for register, keys in unreset:
        for key in keys:
            index.setdefault(key, len(index))
    power_up = module.addWire(name("\\power_up"), len(index))
    power_up.port_input = True
    module.fixup_ports()

    bits = 0
    for register, keys in unreset:
        value = ys.SigSpec()
        for key in keys:
            value.append(ys.SigSpec(power_up, index[key], 1))
        data = register.getPort(name("\\D"))
        register.setPort(name("\\D"), module.Mux(name(f"$power_up${register.name.str()}"),
                                                 value, data, ys.SigSpec(loaded)))
        if register.hasPort(name("\\EN")):
            first = module.Not(name(f"$first${register.name.str()}"), ys.SigSpec(loaded))
            register.setPort(name("\\EN"), module.Or(name(f"$load${register.name.str()}"),
                                                     enable_of(register), first))
            register.setParam(name("\\EN_POLARITY"), ys.Const(1, 1))
        bits += len(keys)
    print(f"prepare.py: {bits} register bits loaded in the first cycle from {len(index)} power-up inputs")

# LEMMA

# Every register equal in both copies is inductive where the outputs are
# equal for a reason that lasts, so a proof closes at once. The miter's
# settled wire says from which cycle on it is asked.
if args.lemma:
    settled = module.wire(name("\\settled"))
    if settled is None:
        sys.exit("prepare.py: the miter has no wire named settled")
    copies = {"\\original": {}, "\\mutant": {}}
    for register in module.cells_.values():
        if not register.is_builtin_ff():
            continue
        for bit in register.getPort(name("\\Q")).bits():
            if bit.is_wire():
                copy, _, path = bit.wire.name.str().partition(".")
                if copy in copies:
                    copies[copy][(path, bit.offset)] = bit
    pairs = sorted(set(copies["\\original"]) & set(copies["\\mutant"]))

    # One assertion per register wire (an SRAM word, say), named after it, so
    # that a failed lemma names the register that differs.
    groups = {}
    for key in pairs:
        groups.setdefault(key[0], []).append(key)
    for number, keys in enumerate(groups.values()):
        left = ys.SigSpec()
        right = ys.SigSpec()
        for key in keys:
            left.append(ys.SigSpec(copies["\\original"][key], 1))
            right.append(ys.SigSpec(copies["\\mutant"][key], 1))
        label = re.sub(r"\W+", "_", keys[0][0].lstrip("\\"))
        equal = module.Eq(name(f"$lemma_equal${number}"), left, right)
        module.addAssert(name(f"$lemma${number}${label}"), equal, ys.SigSpec(settled))
    alone = [len(bits) - len(pairs) for bits in copies.values()]
    print(f"prepare.py: lemma over {len(pairs)} register bits in {len(groups)} assertions, "
          f"{alone[0]} original and {alone[1]} mutant bits alone")

# The loaded value replaces the start value of zero in the first cycle, so
# the copies start alike and the solver can merge them.
run("setundef -zero -init")
run("opt_clean")
run("check -assert")
run(f"write_rtlil {args.output}")
