#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

from verdict import Verdict, abort

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref")
CELL_MODELS = [os.path.join(KIT, "sky130_fd_sc_hd/verilog", name) for name in ("primitives.v", "sky130_fd_sc_hd.v")]
MEMORY_MODELS = os.path.join(KIT, "sky130_sram_macros/verilog")
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift_tb.sv")
SCAN_FLOP = re.compile(r"^\s*(sky130_fd_sc_hd__s(?:e)?df\w+_\d+)\s+(\S+)", re.M)
MEMORY = re.compile(r"^\s*(sky130_sram_\w+)\s+\S+", re.M)
CHAINS = 9
EXTRA_CYCLES = 200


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


def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""), help="simulator command, followed by the top and the files")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    parser.add_argument("--pending", help="pending list whose scan/ rows are open")
    args = parser.parse_args()

    prefix = "scan"
    if not args.sim.strip():
        abort(prefix, "no simulator command (SIM_RUN)")
    for path in [args.netlist, BENCH] + CELL_MODELS:
        if not os.path.exists(path):
            abort(prefix, f"{path} is missing")

    text = open(args.netlist).read()
    flops = SCAN_FLOP.findall(text)
    memories = sorted(set(MEMORY.findall(text)))
    os.makedirs(args.work, exist_ok=True)

    # Functional cell models. Flops take 1 ns from clock to output, so that a clock behind
    # buffers and gates still samples the old data.
    defines = os.path.join(args.work, "defines.v")
    with open(defines, "w") as out:
        out.write("`timescale 1ns/1ps\n`define FUNCTIONAL\n`define UNIT_DELAY #1\n")
    stubs = os.path.join(args.work, "memories.v")
    with open(stubs, "w") as out:
        for name in memories:
            out.write(memory_stub(name))

    cycles = len(flops) + EXTRA_CYCLES
    files = [defines] + CELL_MODELS + [stubs, os.path.abspath(args.netlist), BENCH]
    command = shlex.split(args.sim) + ["scan_shift_tb"] + files + [f"+cycles={cycles}"]
    log = os.path.join(args.work, "sim.log")
    with open(os.path.join(args.work, "sim.cmd"), "w") as out:
        out.write(shlex.join(command) + "\n")
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        abort(prefix, f"the simulation took over {args.timeout} s")
    except OSError as error:
        abort(prefix, f"the simulator did not start: {error}")
    open(log, "w").write(run.stdout)
    if run.returncode != 0 or "SCAN DONE" not in run.stdout:
        tail = run.stdout.strip().splitlines()[-3:]
        abort(prefix, f"the simulation ended with exit {run.returncode} ({' | '.join(tail)}); log in {log}")

    verdict = Verdict(prefix, args.pending)
    lengths = {}
    for chain in range(CHAINS):
        found = re.search(rf"^CHAIN {chain} (\w+) (.*)$", run.stdout, re.M)
        if found and found.group(1) == "LENGTH":
            length, matched = map(int, found.group(2).split())
            lengths[chain] = length
            verdict.check(f"chain{chain}", True, f"{length} flops, scan_out[{chain}] repeats scan_in[{chain}] over {matched} cycles")
        else:
            verdict.check(f"chain{chain}", False, found.group(2) if found else "no result from the bench")
    total = sum(lengths.values())
    verdict.check("flops", len(lengths) == CHAINS and total == len(flops),
                  f"{total} flops shifted through {len(lengths)} chains, {len(flops)} scan flops in the netlist")
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())
