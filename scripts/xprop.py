#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

from verdict import Verdict, abort

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref")
CELL_MODELS = [os.path.join(KIT, "sky130_fd_sc_hd/verilog", name) for name in ("primitives.v", "sky130_fd_sc_hd.v")]
MEMORY_MODELS = os.path.join(KIT, "sky130_sram_macros/verilog")
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "xprop_tb.sv")
SIGNALS = ["det_in_ready", "rec_in_ready", "cmd_out_valid", "cmd_out_data",
           "enc_out_valid", "enc_out_sof", "enc_out_eol", "ring_out_valid"]


def main():
    parser = argparse.ArgumentParser(description="Four-state run of the RTL from reset; control outputs must stay known")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-dir", help="folder whose files replace the design's RTL files of the same name")
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""), help="simulator command, followed by the top and the files")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    parser.add_argument("--pending", help="pending list whose xprop/ rows are open")
    args = parser.parse_args()

    prefix = "xprop"
    if not args.sim.strip():
        abort(prefix, "no simulator command (SIM_RUN)")
    if not os.path.exists(args.design):
        abort(prefix, f"{args.design} is missing")
    design = json.load(open(args.design))
    rtl = []
    for path in design["files"]:
        replaced = os.path.join(args.rtl_dir, os.path.basename(path)) if args.rtl_dir else None
        rtl.append(replaced if replaced and os.path.exists(replaced) else path)
    memories = [os.path.join(MEMORY_MODELS, name + ".v") for name in design.get("macros", [])]
    for path in rtl + memories + CELL_MODELS + [BENCH]:
        if not os.path.exists(path):
            abort(prefix, f"{path} is missing")
    os.makedirs(args.work, exist_ok=True)

    # The clock gate cell comes from the kit's functional model
    defines = os.path.join(args.work, "defines.v")
    with open(defines, "w") as out:
        out.write("`timescale 1ns/1ps\n`define FUNCTIONAL\n`define UNIT_DELAY #1\n")

    files = [defines] + CELL_MODELS + memories + [os.path.abspath(path) for path in rtl] + [BENCH]
    command = shlex.split(args.sim) + ["xprop_tb"] + files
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
    if run.returncode != 0 or "XPROP DONE" not in run.stdout:
        tail = run.stdout.strip().splitlines()[-3:]
        abort(prefix, f"the simulation ended with exit {run.returncode} ({' | '.join(tail)}); log in {log}")

    verdict = Verdict(prefix, args.pending)
    error = re.search(r"^XPROP ERROR (.*)$", run.stdout, re.M)
    verdict.check("bench", error is None, error.group(1) if error else "every ring write taken and the run drained")
    activity = re.search(r"^XPROP ACTIVITY fields (\d+) commands (\d+) frames (\d+) pixels (\d+) cycles (\d+)", run.stdout, re.M)
    fields, commands, frames, pixels, cycles = map(int, activity.groups()) if activity else (0, 0, 0, 0, 0)
    verdict.check("activity", commands > 0 and frames > 0 and pixels > 0,
                  f"{fields} fields gave {commands} commands, {frames} frames and {pixels} pixels in {cycles} cycles")
    for signal in SIGNALS:
        found = re.search(rf"^XPROP SIGNAL {signal} (\w+)(.*)$", run.stdout, re.M)
        if not found:
            verdict.check(signal, False, "not reported by the bench")
        else:
            verdict.check(signal, found.group(1) == "CLEAN",
                          "never unknown after the reset" if found.group(1) == "CLEAN" else f"unknown in{found.group(2)}")
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())
