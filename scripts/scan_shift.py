#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import random
import re
import shlex
import subprocess
import sys

from gating_table import Failure, read_netlist, plain
from verdict import Verdict, abort

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref")
CELL_MODELS = [os.path.join(KIT, "sky130_fd_sc_hd/verilog", name) for name in ("primitives.v", "sky130_fd_sc_hd.v")]
MEMORY_MODELS = os.path.join(KIT, "sky130_sram_macros/verilog")
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
SCAN_FLOP = re.compile(r"^\s*(sky130_fd_sc_hd__s(?:e)?df\w+_\d+)\s+(\S+)", re.M)
SCAN_CELL = re.compile(r"^sky130_fd_sc_hd__s(?:e)?df\w+_\d+$")
PACKED_ARRAY = re.compile(r"\blogic\s*\[[^\]]+\]\s*\[[^\]]+\]\s*(\w+)\s*;")
MEMORY = re.compile(r"^\s*(sky130_sram_\w+)\s+\S+", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)
REPEATER = re.compile(r"__(clk)?(buf|bufbuf|bufinv|inv|invlp|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(clk)?(inv|invlp|bufinv)_\d+$")
REGISTER = re.compile(r"^([A-Za-z_]\w*(?:\[\d+\])*(?:\.[A-Za-z_]\w*(?:\[\d+\])*)*)\$_\w+$")
CHAINS = 9
EXTRA_CYCLES = 200

# The reset synchronizers' registers are loaded with 1. Where capture runs with test_mode low,
# the synchronizers drive the resets, and a 0 there would clear the registers in both designs.
RESET_SYNCHRONIZERS = ("u_core_reset", "u_ring_reset", "u_ring.u_core_flag", "u_ring.u_ring_flag")


def memory_stub(name):
    """The kit model's ports with outputs tied low, so that shift runs without the model's reports."""
    text = open(os.path.join(MEMORY_MODELS, name + ".v")).read()
    header = re.search(rf"module\s+{name}\s*\(.*?\);", text, re.S).group(0)
    lines = [header]
    outputs = []
    for line in text.splitlines():
        found = re.match(r"\s*(parameter|input|output)\b([^;]*;)", line)
        if found:
            lines.append("  " + found.group(1) + found.group(2))
            if found.group(1) == "output":
                outputs.append(found.group(2).rstrip(";").split()[-1])
    lines += [f"  assign {port} = '0;" for port in outputs]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_sources(work, tag, memories, defines):
    """The defines file and the memory stubs of one run."""
    defines_path = os.path.join(work, f"{tag}.defines.v")
    with open(defines_path, "w") as out:
        out.write("`timescale 1ns/1ps\n`define FUNCTIONAL\n`define UNIT_DELAY #1\n")
        for name, value in defines.items():
            out.write(f"`define {name} {value}".rstrip() + "\n")
    stubs = os.path.join(work, f"{tag}.memories.v")
    with open(stubs, "w") as out:
        for name in sorted(memories):
            out.write(memory_stub(name))
    return [defines_path] + CELL_MODELS + [stubs]


def simulate(args, work, tag, files, plusargs):
    """Runs the bench and returns its output, or stops the check when the run fails."""
    command = shlex.split(args.sim) + ["scan_shift_tb"] + files + plusargs
    log = os.path.join(work, f"{tag}.log")
    with open(os.path.join(work, f"{tag}.cmd"), "w") as out:
        out.write(shlex.join(command) + "\n")
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        abort("scan", f"the {tag} simulation took over {args.timeout} s")
    except OSError as error:
        abort("scan", f"the simulator did not start: {error}")
    open(log, "w").write(run.stdout)
    if run.returncode != 0 or "SCAN DONE" not in run.stdout:
        tail = run.stdout.strip().splitlines()[-3:]
        abort("scan", f"the {tag} simulation ended with exit {run.returncode} ({' | '.join(tail)}); log in {log}")
    return run.stdout


# NETLIST
class Netlist:
    def __init__(self, path):
        _, self.instances = read_netlist(path)
        self.flops = {name for name, (cell, pins) in self.instances.items()
                      if SCAN_CELL.match(cell) and "SCD" in pins}
        self.gates = sorted(name for name, (cell, _) in self.instances.items() if "dlclkp" in cell)
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                self.loads[net].append((name, pin))
            if REPEATER.search(cell):
                self.drivers[pins.get("X") or pins.get("Y")] = (name, "A")
            elif "dlclkp" in cell:
                self.drivers[pins.get("GCLK")] = (name, "CLK")
        self.aliases = collections.defaultdict(list)
        for target, source in ASSIGN.findall(open(path).read()):
            self.aliases[plain(source)].append(plain(target))

    def hops(self, net):
        """Scan inputs of flops and scan outputs reached from a net through repeaters, each with
        whether it takes the net inverted."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.append((net, inverted))
            pending += [(alias, inverted) for alias in self.aliases.get(net, [])]
            for name, pin in self.loads.get(net, []):
                cell, pins = self.instances[name]
                if pin == "A" and REPEATER.search(cell):
                    pending.append((pins.get("X") or pins.get("Y"), inverted ^ bool(INVERTER.search(cell))))
                elif pin == "SCD" and name in self.flops:
                    found.append((name, inverted))
        return found

    def chain(self, chain):
        """The chain's flops from scan_in, each with the inversions before its scan input, and
        the inversions of the whole chain."""
        net = f"scan_in[{chain}]"
        flops = []
        taken = set()
        parity = 0
        while True:
            hops = self.hops(net)
            if len(hops) != 1:
                raise Failure(f"after {len(flops)} flops net {net} reaches {len(hops)} scan inputs or outputs")
            end, inverted = hops[0]
            parity ^= inverted
            if end == f"scan_out[{chain}]":
                return flops, parity
            if end not in self.flops or end in taken:
                raise Failure(f"after {len(flops)} flops net {net} reaches {end}")
            taken.add(end)
            flops.append((end, parity))
            net = self.instances[end][1].get("Q", "")

    def clock_gates(self, flop):
        """The clock gates between a flop's clock pin and the clock's port."""
        net = self.instances[flop][1].get("CLK", "")
        gates = []
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            name, pin = self.drivers[net]
            if "dlclkp" in self.instances[name][0]:
                gates.append(name)
            net = self.instances[name][1].get(pin, "")
        return gates


def unknown_after_load(path):
    """The signals of the design under the bench and those that hold an x or z bit in the dump's
    first values. A register that no netlist name loads stays X there, where a branch on it would
    otherwise go unnoticed."""
    if not os.path.isfile(path):
        abort("scan", f"the reference run wrote no dump {path}")
    names = {}
    scope = []
    unknown = []
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "$scope":
                scope.append(fields[2])
            elif fields[0] == "$upscope":
                scope.pop()
            elif fields[0] == "$var" and len(scope) > 1:
                names.setdefault(fields[3], ".".join(scope[2:] + [fields[4]]))
            elif fields[0] == "$dumpvars":
                break
        for line in stream:
            fields = line.split()
            if not fields or fields[0] == "$end":
                break
            value, code = (fields[0][1:], fields[1]) if fields[0][0] in "br" else (fields[0][0], fields[0][1:])
            if code in names and re.search("[xzXZ]", value):
                unknown.append(names[code])
    return len(names), unknown


def register_name(flop):
    found = REGISTER.match(flop)
    return found.group(1) if found else None


# CAPTURE
def capture(args, netlist, lengths, verdict):
    work = args.work
    try:
        traced = {chain: netlist.chain(chain) for chain in range(CHAINS)}
    except Failure as failure:
        verdict.check("capture/chains", False, f"a chain can't be traced: {failure}")
        return
    mismatched = [chain for chain in range(CHAINS) if len(traced[chain][0]) != lengths.get(chain)]
    verdict.check("capture/chains", not mismatched,
                  f"{CHAINS} chains traced from scan_in to scan_out through "
                  f"{sum(len(flops) for flops, _ in traced.values())} flops" +
                  (f", lengths differ from the shift's in chains {mismatched}" if mismatched else ", as long as shifted"))
    if mismatched:
        return

    # Registers of the RTL by the names that the netlist keeps
    names = {}
    spares, unnamed = [], []
    for flops, _ in traced.values():
        for flop, _ in flops:
            name = register_name(flop)
            if name:
                names[flop] = name
            elif flop.startswith("spare_"):
                spares.append(flop)
            else:
                unnamed.append(flop)
    verdict.check("capture/registers", not unnamed,
                  f"{len(names)} scan flops named by RTL registers, {len(spares)} spare flops outside the RTL" +
                  (f", {len(unnamed)} flops named by neither, first {unnamed[0]}" if unnamed else ""))

    # STATE
    generator = random.Random(args.seed)
    state = {flop: generator.getrandbits(1) for flops, _ in traced.values() for flop, _ in flops}
    missing = []
    for scope in RESET_SYNCHRONIZERS:
        held = [flop for flop, name in names.items() if name.startswith(scope + ".")]
        if not held:
            missing.append(scope)
        for flop in held:
            state[flop] = 1
    if missing:
        verdict.check("capture/state", False, f"no register of the reset synchronizers {', '.join(missing)}")
        return

    # Scan inputs of each shift cycle: the first bit in ends in the chain's last flop
    shifts = max(lengths.values())
    stream = os.path.join(work, "capture.stream")
    with open(stream, "w") as out:
        for cycle in range(shifts):
            bits = []
            for chain in reversed(range(CHAINS)):
                flops = traced[chain][0]
                position = shifts - 1 - cycle
                if position < len(flops):
                    flop, parity = flops[position]
                    bits.append(str(state[flop] ^ parity))
                else:
                    bits.append("0")
            out.write("".join(bits) + "\n")

    # NETLIST RUN
    probes = os.path.join(work, "capture.probes.svh")
    with open(probes, "w") as out:
        out.write("task automatic show_gates();\n")
        for label, pin in (("GATES", "GATE"), ("TESTS", "SCE")):
            out.write(f'  $write("{label} ");\n')
            for gate in netlist.gates:
                out.write(f'  $write("%b", dut.\\{gate} .{pin});\n')
            out.write('  $write("\\n");\n')
        out.write("endtask\n")
    memories = set(MEMORY.findall(open(args.netlist).read()))
    files = write_sources(work, "capture", memories, {"SCAN_PROBES": f'"{probes}"'})
    output = simulate(args, work, "capture", files + [os.path.abspath(args.netlist), BENCH],
                      ["+capture", f"+stream={stream}", f"+shifts={shifts}",
                       f"+capture_test_mode={args.capture_test_mode}"])
    found = {label: re.search(rf"^{label} ([01xz]*)$", output, re.M) for label in ("GATES", "TESTS")}
    if not all(found.values()) or any(len(value.group(1)) != len(netlist.gates) for value in found.values()):
        abort("scan", "the capture run printed no complete GATES and TESTS lines")
    enables = dict(zip(netlist.gates, found["GATES"].group(1)))
    tests = dict(zip(netlist.gates, found["TESTS"].group(1)))
    captured = {}
    for chain in range(CHAINS):
        line = re.search(rf"^CAPTURE {chain} ([01xz]*)$", output, re.M)
        if not line or len(line.group(1)) != shifts:
            abort("scan", f"the capture run printed no complete CAPTURE line for chain {chain}")
        flops, total = traced[chain]
        for position, (flop, parity) in enumerate(flops):
            bit = line.group(1)[len(flops) - 1 - position]
            captured[flop] = int(bit) ^ total ^ parity if bit in "01" else "x"

    # REFERENCE RUN
    rtl = sorted(glob.glob(os.path.join(args.rtl_dir, "*.sv")))
    if not rtl:
        abort("scan", f"no RTL in {args.rtl_dir}")
    registers = sorted(names, key=lambda flop: names[flop])

    # A packed array of vectors keeps its bits under flat indices in the netlist, so those bits
    # go through a flat copy of the whole array
    packed = set()
    for path in rtl:
        packed.update(PACKED_ARRAY.findall(open(path).read()))
    flat = {}
    for flop in registers:
        found = re.match(r"^(.*?)\[(\d+)\]$", names[flop])
        if found and found.group(1).split(".")[-1] in packed:
            flat[flop] = (found.group(1), int(found.group(2)))
    arrays = sorted({array for array, _ in flat.values()})
    widths = {array: 1 + max(bit for name, bit in flat.values() if name == array) for array in arrays}
    copies = {array: f"flat_{number}" for number, array in enumerate(arrays)}

    def reference_bit(flop):
        if flop in flat:
            array, bit = flat[flop]
            return f"{copies[array]}[{bit}]"
        return f"dut.{names[flop]}"

    loads = os.path.join(work, "reference.probes.svh")
    with open(loads, "w") as out:
        declarations = "".join(f"  logic [{widths[array] - 1}:0] {copies[array]};\n" for array in arrays)
        out.write("task automatic load_state();\n" + declarations)
        for flop in registers:
            out.write(f"  {reference_bit(flop)} = 1'b{state[flop]};\n")
        for array in arrays:
            out.write(f"  dut.{array} = {copies[array]};\n")
        out.write("endtask\n\ntask automatic show_state();\n" + declarations)
        for array in arrays:
            out.write(f"  {copies[array]} = dut.{array};\n")
        out.write('  $write("REFERENCE ");\n')
        for flop in registers:
            out.write(f'  $write("%b", {reference_bit(flop)});\n')
        out.write('  $write("\\n");\nendtask\n')
    memories = set()
    for path in rtl:
        memories.update(MEMORY.findall(open(path).read()))
    files = write_sources(work, "reference", memories, {"SCAN_PROBES": f'"{loads}"', "SCAN_REFERENCE": ""})
    dump = os.path.join(work, "reference.vcd")
    output = simulate(args, work, "reference", files + [os.path.abspath(path) for path in rtl] + [BENCH],
                      [f"+capture_test_mode={args.capture_test_mode}", f"+dump={dump}"])
    line = re.search(r"^REFERENCE ([01xz]*)$", output, re.M)
    if not line or len(line.group(1)) != len(registers):
        abort("scan", "the reference run printed no complete REFERENCE line")
    reference = {flop: int(bit) if bit in "01" else "x" for flop, bit in zip(registers, line.group(1))}

    # COMPARISON
    rows = []
    unknown_total = 0
    for chain in range(CHAINS):
        flops = [flop for flop, _ in traced[chain][0]]
        named = [flop for flop in flops if flop in names]
        unknown = [flop for flop in named if reference[flop] == "x"]
        wrong = [flop for flop in named if reference[flop] != "x" and captured[flop] != reference[flop]]
        unknown_total += len(unknown)
        detail = (f"{len(flops)} flops, {len(named) - len(unknown) - len(wrong)} of {len(named) - len(unknown)} "
                  f"RTL registers as in the RTL after capture, {len(unknown)} left X by the RTL, "
                  f"{len(flops) - len(named)} outside the RTL")
        if wrong:
            first = wrong[0]
            detail += (f"; first differing {names[first]} (loaded {state[first]}, netlist {captured[first]}, "
                       f"RTL {reference[first]})")
        verdict.check(f"capture/chain{chain}", not wrong, detail)
        for position, flop in enumerate(flops):
            rows.append([chain, position, flop, names.get(flop, ""), state[flop], captured[flop],
                         reference.get(flop, ""), ",".join(netlist.clock_gates(flop))])
    with open(os.path.join(work, "capture.tsv"), "w") as out:
        out.write("chain\tposition\tflop\tregister\tloaded\tnetlist\treference\tgates\n")
        for row in rows:
            out.write("\t".join(map(str, row)) + "\n")

    # GATED REGISTERS
    # A register captures when every gate on its clock path has its enable or test enable high
    # in the capture cycle, and must hold its loaded value otherwise.
    behind = collections.defaultdict(list)
    for flops, _ in traced.values():
        for flop, _ in flops:
            gates = netlist.clock_gates(flop)
            if gates and flop in names:
                behind[tuple(gates)].append(flop)
    opened, held, changed, moved, unsure = [], [], [], [], []
    open_gates, closed_gates = set(), set()
    for gates, flops in behind.items():
        levels = [enables[gate] if tests[gate] == "0" else tests[gate] for gate in gates]
        if "x" in levels or "z" in levels:
            unsure += flops
        elif all(level == "1" for level in levels):
            opened += flops
            open_gates.update(gates)
            changed += [flop for flop in flops if captured[flop] != state[flop]]
        else:
            held += flops
            closed_gates.update(gate for gate, level in zip(gates, levels) if level == "0")
            moved += [flop for flop in flops if captured[flop] != state[flop]]
    with open(os.path.join(work, "gates.tsv"), "w") as out:
        out.write("gate\tenable\ttest_enable\tregisters\tchanged\n")
        for gate in netlist.gates:
            flops = [flop for gates, flops in behind.items() if gate in gates for flop in flops]
            out.write(f"{gate}\t{enables[gate]}\t{tests[gate]}\t{len(flops)}\t"
                      f"{sum(captured[flop] != state[flop] for flop in flops)}\n")
    tested = [gate for gate in netlist.gates if tests[gate] != "0"]
    detail = (f"{len(opened) + len(held) + len(unsure)} RTL registers behind {len(netlist.gates)} clock gates, "
              f"{len(netlist.gates) - len(tested)} with the test enable low in capture: "
              f"{len(opened)} behind {len(open_gates)} open gates captured ({len(changed)} changed value), "
              f"{len(held)} behind {len(closed_gates)} closed gates held")
    problems = []
    if tested:
        problems.append(f"{len(tested)} gates had their test enable high or unknown in capture, first {tested[0]}")
    if moved:
        problems.append(f"{len(moved)} registers behind closed gates changed value, first {names[moved[0]]}")
    if unsure:
        problems.append(f"{len(unsure)} registers behind gates whose enable was unknown")
    if not changed or not held:
        problems.append("the pattern shows no gated register captured or none held")
    verdict.check("capture/gates", not problems, detail + ("; " + "; ".join(problems) if problems else ""))
    print(f"  capture: {len(names)} RTL registers, {unknown_total} bits left X by the RTL and skipped, "
          f"{len(spares)} spare flops outside the RTL not compared; tables in {work}")
    signals, unknown = unknown_after_load(dump)
    print(f"  capture: {len(unknown)} of {signals} RTL signals X after the load (unpacked arrays are not dumped)" +
          (f", first {', '.join(unknown[:5])}" if unknown else ""))


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist and, with "
                                                 "--rtl-dir, compares one capture cycle with the RTL")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""), help="simulator command, followed by the top and the files")
    parser.add_argument("--rtl-dir", help="RTL of the netlist, for the capture case")
    parser.add_argument("--capture-test-mode", type=int, choices=(0, 1), default=1,
                        help="test_mode in the capture cycle")
    parser.add_argument("--seed", type=int, default=1, help="seed of the captured state")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each simulation")
    parser.add_argument("--pending", help="pending list whose scan/ rows are open")
    args = parser.parse_args()

    prefix = "scan"
    if not args.sim.strip():
        abort(prefix, "no simulator command (SIM_RUN)")
    for path in [args.netlist, BENCH] + CELL_MODELS:
        if not os.path.exists(path):
            abort(prefix, f"{path} is missing")
    if args.rtl_dir and not os.path.isdir(args.rtl_dir):
        abort(prefix, f"{args.rtl_dir} is missing")

    text = open(args.netlist).read()
    flops = SCAN_FLOP.findall(text)
    memories = set(MEMORY.findall(text))
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    try:
        netlist = Netlist(args.netlist)
    except Failure as failure:
        abort(prefix, str(failure))

    # SHIFT
    # Flops take 1 ns from clock to output in the cell models, so that a clock behind buffers and
    # gates still samples the old data.
    probes = os.path.join(args.work, "shift.probes.svh")
    with open(probes, "w") as out:
        out.write("task automatic show_gates();\nendtask\n")
    files = write_sources(args.work, "shift", memories, {"SCAN_PROBES": f'"{probes}"'})
    output = simulate(args, args.work, "shift", files + [os.path.abspath(args.netlist), BENCH],
                      [f"+cycles={len(flops) + EXTRA_CYCLES}"])

    verdict = Verdict(prefix, args.pending)
    lengths = {}
    for chain in range(CHAINS):
        found = re.search(rf"^CHAIN {chain} (\w+) (.*)$", output, re.M)
        if found and found.group(1) == "LENGTH":
            length, matched = map(int, found.group(2).split())
            lengths[chain] = length
            verdict.check(f"chain{chain}", True, f"{length} flops, scan_out[{chain}] repeats scan_in[{chain}] over {matched} cycles")
        else:
            verdict.check(f"chain{chain}", False, found.group(2) if found else "no result from the bench")
    total = sum(lengths.values())
    verdict.check("flops", len(lengths) == CHAINS and total == len(flops),
                  f"{total} flops shifted through {len(lengths)} chains, {len(flops)} scan flops in the netlist")

    if args.rtl_dir:
        if len(lengths) == CHAINS:
            capture(args, netlist, lengths, verdict)
        else:
            verdict.check("capture/chains", False, "no capture, since not every chain shifts")
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())
