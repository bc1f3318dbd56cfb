import argparse
import os
import re
import sys

from pyosys import libyosys as ys

FF_TYPES = {"$dff", "$adff", "$aldff"}
BOX_PREFIX = "sky130_"
CLOCK_GATE = "sky130_fd_sc_hd__sdlclkp_2"


def fail(message):
    print(f"MITER ERROR {message}")
    sys.exit(1)


def run(design, command):
    ys.run_pass(command, design)


def name_of(sig):
    return re.sub(r"\s+", "", ys.log_signal(sig)).lstrip("\\")


def bit_key(bit):
    if bit.wire is None:
        return ("const", str(bit.data))
    return (bit.wire.name.str(), bit.offset)


class BitMap:
    """Bits joined by the module's plain connections, as Yosys's SigMap joins them."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.connections():
            for a, b in zip(left.bits(), right.bits()):
                self.join(bit_key(a), bit_key(b))

    def find(self, key):
        while self.parent.get(key, key) != key:
            key = self.parent[key]
        return key

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def __call__(self, sig):
        return [self.find(bit_key(bit)) for bit in sig.bits()]


def port_directions(design):
    directions = {}
    for module in design.modules_.values():
        if not module.get_blackbox_attribute():
            continue
        for port in module.ports:
            wire = module.wire(port)
            directions[(module.name.str(), port.str())] = "in" if wire.port_input else "out"
    return directions


def bit_users(module, sigmap):
    users = {}
    for cell in list(module.cells_.values()):
        for port, sig in cell.connections().items():
            if cell.output(port):
                continue
            for bit in sigmap(sig):
                users.setdefault(bit, []).append((cell, port.str()))
    for wire in list(module.wires_.values()):
        if wire.port_output:
            for bit in sigmap(ys.SigSpec(wire)):
                users.setdefault(bit, []).append((None, wire.name.str()))
    return users


# CLOCK GATES
# A register behind a latch-based clock gate loads on the edges of the gate's clock at which
# GATE or SCE was high, so it becomes a register on that clock with GATE | SCE as its enable.
# Gates that still drive box pins afterwards are cut with the boxes.
def ungate(module, clock):
    sigmap = BitMap(module)
    users = bit_users(module, sigmap)
    clock_bit = sigmap(ys.SigSpec(module.wire(ys.IdString("\\" + clock))))[0]
    gates = [cell for cell in list(module.cells_.values()) if cell.type.str() == "\\" + CLOCK_GATE]
    converted = 0
    for gate in gates:
        gated = sigmap(gate.getPort(ys.IdString("\\GCLK")))[0]
        source = sigmap(gate.getPort(ys.IdString("\\CLK")))[0]
        if source != clock_bit:
            fail(f"clock gate {gate.name.str()} is not on {clock}")
        enable = module.Or(ys.IdString(f"$ungate_en${gate.name.str()}"),
                           gate.getPort(ys.IdString("\\GATE")), gate.getPort(ys.IdString("\\SCE")))
        others = 0
        for cell, port in users.get(gated, []):
            if cell is not None and cell.type.str() in FF_TYPES and port == "\\CLK":
                data = cell.getPort(ys.IdString("\\D"))
                held = cell.getPort(ys.IdString("\\Q"))
                loaded = module.addWire(ys.IdString(f"$ungate_d${cell.name.str()}"), data.size())
                module.addMux(ys.IdString(f"$ungate_mux${cell.name.str()}"), held, data, enable,
                              ys.SigSpec(loaded))
                cell.setPort(ys.IdString("\\D"), ys.SigSpec(loaded))
                cell.setPort(ys.IdString("\\CLK"), gate.getPort(ys.IdString("\\CLK")))
                converted += 1
            else:
                others += 1
        if others == 0:
            module.remove(gate)
    sigmap = BitMap(module)
    for cell in list(module.cells_.values()):
        if cell.is_builtin_ff() and cell.type.str() not in FF_TYPES:
            fail(f"register {cell.name.str()} is a {cell.type.str()}")
        if cell.type.str() in FF_TYPES and sigmap(cell.getPort(ys.IdString("\\CLK")))[0] != clock_bit:
            fail(f"register {cell.name.str()} is not on {clock}")
    print(f"MITER clock gates: {len(gates)}, registers given an enable: {converted}")


# BOX CUT
# Every box instance goes: its input pins become outputs of the module, which the miter
# compares, and its output pins become inputs, which both copies share.
def cut_boxes(module, directions):
    boxes = [cell for cell in list(module.cells_.values()) if cell.type.str().startswith("\\" + BOX_PREFIX)]
    for box in boxes:
        label = box.name.str().lstrip("\\")
        for port, sig in list(box.connections().items()):
            direction = directions.get((box.type.str(), port.str()))
            if direction is None:
                fail(f"no direction for {box.type.str()} pin {port.str()}")
            wire = module.addWire(ys.IdString(f"\\box.{label}.{port.str().lstrip(chr(92))}"), sig.size())
            if direction == "in":
                wire.port_output = True
                module.connect(ys.SigSpec(wire), sig)
            else:
                wire.port_input = True
                module.connect(sig, ys.SigSpec(wire))
        module.remove(box)
    module.fixup_ports()
    print(f"MITER boxes cut: {len(boxes)}")


# HELD INPUTS
# An input named in MITER_HOLD stays at 0 in every cycle, so the proof covers function mode alone.
def hold_inputs(module, names):
    for name in names:
        wire = module.wire(ys.IdString("\\" + name))
        if wire is None or not wire.port_input:
            fail(f"no input {name} to hold")
        wire.port_input = False
        module.connect(ys.SigSpec(wire), ys.SigSpec(ys.Const(0, wire.width)))
    module.fixup_ports()
    if names:
        print(f"MITER inputs held at 0: {' '.join(names)}")


def register_names(module):
    return {cell.name.str(): name_of(cell.getPort(ys.IdString("\\Q")))
            for cell in list(module.cells_.values()) if cell.type.str() in FF_TYPES}


# START STATE
# At the first step every register reads an input named after it, which both copies share,
# and the reset input is held asserted, so both copies start from one state after a reset.
def shared_start(module, names, reset, clock):
    registers = [cell for cell in list(module.cells_.values()) if cell.type.str() == "$dff"]
    if any(cell.is_builtin_ff() and cell.type.str() != "$dff" for cell in list(module.cells_.values())):
        fail("a register other than a plain $dff is left after the reset conversion")
    started = module.addWire(ys.IdString("\\start.started"), 1)
    started.attributes[ys.IdString("\\init")] = ys.Const(0, 1)
    module.addDff(ys.IdString("$start$started"), ys.SigSpec(module.wire(ys.IdString("\\" + clock))),
                  ys.SigSpec(ys.Const(1, 1)), ys.SigSpec(started))
    first = module.Not(ys.IdString("$start$first"), ys.SigSpec(started))
    for cell in registers:
        if cell.name.str() not in names:
            fail(f"register {cell.name.str()} has no name from before the reset conversion")
        held = cell.getPort(ys.IdString("\\Q"))
        raw = module.addWire(ys.IdString(f"$start_raw${cell.name.str()}"), held.size())
        raw.attributes[ys.IdString("\\init")] = ys.Const(0, held.size())
        start = module.addWire(ys.IdString(f"\\start.{names[cell.name.str()]}"), held.size())
        start.port_input = True
        cell.setPort(ys.IdString("\\Q"), ys.SigSpec(raw))
        module.addMux(ys.IdString(f"$start_mux${cell.name.str()}"), ys.SigSpec(raw), ys.SigSpec(start),
                      first, held)
    reset_wire = module.wire(ys.IdString("\\" + reset))
    module.rename(reset_wire, ys.IdString(f"$start${reset}"))
    reset_wire.port_input = False
    free_reset = module.addWire(ys.IdString("\\" + reset), 1)
    free_reset.port_input = True
    module.connect(ys.SigSpec(reset_wire),
                   module.And(ys.IdString("$start_reset$and"), ys.SigSpec(free_reset),
                              module.Not(ys.IdString("$start_reset$not"), first)))
    module.fixup_ports()
    print(f"MITER registers with a shared start: {len(registers)}")


def elaborate(args, rtl_dir, label):
    design = ys.Design()
    for lib in args.lib:
        run(design, f"read_liberty -lib {lib}")
    files = " ".join(sorted(os.path.join(rtl_dir, f) for f in os.listdir(rtl_dir) if f.endswith(".sv")))
    run(design, f"read_slang --top {args.top} -G BANDS={args.bands} --ignore-timing --ignore-assertions {files}")
    run(design, f"hierarchy -top {args.top}")
    run(design, "proc; flatten; memory -nomap; memory_map; opt_clean")
    directions = port_directions(design)
    module = design.module(ys.IdString("\\" + args.top))
    hold_inputs(module, args.hold)
    ungate(module, args.clock)
    cut_boxes(module, directions)
    names = register_names(module)
    run(design, "async2sync; opt_clean")
    shared_start(module, names, args.reset, args.clock)
    run(design, f"opt_clean; rename {args.top} {label}; hierarchy -top {label}")
    path = os.path.join(args.out, f"{label}.il")
    run(design, f"write_rtlil {path}")
    return path


def ports_of(path):
    design = ys.Design()
    run(design, f"read_rtlil {path}")
    module = list(design.modules_.values())[0]
    return {p.str(): (module.wire(p).width, module.wire(p).port_input) for p in module.ports}


def add_inputs(path, ports):
    design = ys.Design()
    run(design, f"read_rtlil {path}")
    module = list(design.modules_.values())[0]
    for name, (width, _) in ports.items():
        module.addWire(ys.IdString(name), width).port_input = True
    module.fixup_ports()
    run(design, f"write_rtlil {path}")


# LEMMA
# A lemma module watches the copies: each input is joined to the signal of the same name in
# the original copy, or in the mutated copy for a name that starts with gate_, and clk to the
# clock. Its output bad becomes the miter's second output, which the prover first shows never
# rises and then takes as a constraint.
def attach_lemma(design, path):
    run(design, f"read_slang --top lemma --ignore-timing {path}")
    lemma = design.module(ys.IdString("\\lemma"))
    module = design.module(ys.IdString("\\miter"))
    cell = module.addCell(ys.IdString("\\watch"), ys.IdString("\\lemma"))
    for port in lemma.ports:
        wire = lemma.wire(port)
        name = port.str().lstrip("\\")
        if wire.port_output:
            if name != "bad":
                fail(f"lemma output {name} is not bad")
            bad = module.addWire(ys.IdString("\\lemma"), 1)
            bad.port_output = True
            cell.setPort(port, ys.SigSpec(bad))
            continue
        if name == "clk":
            source = module.wire(ys.IdString("\\in_clk"))
        elif name.startswith("gate_"):
            source = module.wire(ys.IdString(f"\\gate.{name[5:]}"))
        else:
            source = module.wire(ys.IdString(f"\\gold.{name}"))
        if source is None or source.width != wire.width:
            fail(f"lemma input {name} has no signal of its width in its copy")
        cell.setPort(port, ys.SigSpec(source))
    module.fixup_ports()
    run(design, "flatten; hierarchy -top miter; proc; opt_clean")
    print(f"MITER lemma attached: {path}")


# X BITS
# Reads past the end of an array give x. Both copies take 0 there, as the sign-off's own
# mutant proofs do, so that an x never tells the copies apart by itself.
def count_x(module):
    count = 0
    for cell in list(module.cells_.values()):
        for port, sig in cell.connections().items():
            if not cell.output(port):
                count += sum(1 for bit in sig.bits() if bit.wire is None and bit.data == ys.State.Sx)
    print(f"MITER x bits tied to 0: {count}")


def main():
    # Yosys reads any further command-line word as a design file, so the settings come from
    # the environment: MITER_TOP, MITER_GOLD, MITER_GATE, MITER_OUT, MITER_LIBS (separated by
    # spaces) and optionally MITER_BANDS, MITER_CLOCK, MITER_RESET, MITER_LEMMA and MITER_HOLD.
    settings = {}
    for key in ("top", "gold", "gate", "out", "libs"):
        value = os.environ.get(f"MITER_{key.upper()}")
        if not value:
            fail(f"MITER_{key.upper()} is not set")
        settings[key] = value
    settings["lib"] = settings.pop("libs").split()
    settings["bands"] = os.environ.get("MITER_BANDS", "10")
    settings["clock"] = os.environ.get("MITER_CLOCK", "clk")
    settings["reset"] = os.environ.get("MITER_RESET", "rst_n")
    settings["lemma"] = os.environ.get("MITER_LEMMA", "")
    settings["hold"] = os.environ.get("MITER_HOLD", "").split()
    args = argparse.Namespace(**settings)
    os.makedirs(args.out, exist_ok=True)

    gold = elaborate(args, args.gold, "gold")
    gate = elaborate(args, args.gate, "gate")

    # A register that the change leaves unread is gone from one copy, so its start input is
    # added to that copy unconnected.
    gold_ports = ports_of(gold)
    gate_ports = ports_of(gate)
    for path, own, other in ((gold, gold_ports, gate_ports), (gate, gate_ports, gold_ports)):
        missing = {name: other[name] for name in other if name not in own}
        if any(not name.startswith("\\start.") for name in missing):
            fail(f"the copies' ports differ: {' '.join(sorted(missing)[:20])}")
        if missing:
            add_inputs(path, missing)
            print(f"MITER start inputs that only the other copy reads: {' '.join(sorted(missing))}")
    if ports_of(gold) != ports_of(gate):
        fail("the copies' ports still differ")
    print(f"MITER ports of each copy: {len(ports_of(gold))}")

    design = ys.Design()
    run(design, f"read_rtlil {gold}; read_rtlil {gate}")
    run(design, "miter -equiv -flatten gold gate miter; hierarchy -top miter")
    if args.lemma:
        attach_lemma(design, args.lemma)
    run(design, "techmap; opt_clean")
    count_x(design.module(ys.IdString("\\miter")))
    run(design, "setundef -zero -init; opt -fast -nodffe -nosdff; aigmap; opt_clean; stat")
    run(design, f"write_rtlil {os.path.join(args.out, 'miter.il')}")
    run(design, f"write_aiger -no-sort -zinit -map {os.path.join(args.out, 'miter.aim')} {os.path.join(args.out, 'miter.aig')}")
    print("MITER written")


main()
