#!/usr/bin/env python3
import argparse
import importlib
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

from verdict import Verdict, abort

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref")
CELL_MODELS = [os.path.join(KIT, "sky130_fd_sc_hd/verilog", name) for name in ("primitives.v", "sky130_fd_sc_hd.v")]
MEMORY_MODELS = os.path.join(KIT, "sky130_sram_macros/verilog")
SHOWN_FIELD = 31


# STIMULI
# Both start as the regions run does (24 ramp fields, one region over the whole field), then set
# bands of 4 lines and columns of 1 sample and send 40 fields of bars in 3:2. The frame decided
# for field 31 carries the difference.
def regions_start(gen, name, title):
    case = gen.Case(name, title)
    cfg = gen.Config(film_enable=1, line_length=32, field_height=32, band_height=0, column_width=0,
                     motion_thresh=8, region_thresh=0, band_thresh=4, penalty=8, video_cost=60,
                     band_shift=2, global_shift=8, hysteresis=1)
    gen.startup(case, cfg, pattern=gen.PATTERN_RAMP, src=4)
    for t in range(24):
        frame = gen.film_source("32", 0, t)
        case.send(gen.Field(top=int(t % 2 == 0), pattern=gen.PATTERN_RAMP, src=4 + 4 * (frame % 4)), gap=40)
    case.configure(cfg.copy(band_height=4, column_width=1, region_thresh=2))
    return case


# Stripes over band 0 and input samples 4 and 5 (region column 2) in the 7th and 8th fields flag
# that region in field 31, so that its frame has band 0 film in every column but 2.
def read_data_case(gen):
    case = regions_start(gen, "read_data", "film frame whose band 0 is video in region column 2 alone")
    for i in range(40):
        t = 24 + i
        extra = {}
        if 6 <= i <= 7:
            extra = dict(overlay=t & 7, overlay_k0=0, overlay_lines=4, overlay_x0=4, overlay_samples=6)
        case.send(gen.bars(t, 3 + gen.film_source("32", 0, t), **extra), gap=40)
    case.quiet()
    case.read_status_block()
    return case, lambda mask: mask & 0x3F == 0x3B


# Band 2 (field lines 8 to 11) holds a still picture, where every film state has the same metric.
# The best state of its trellis then alternates between 20 and 21, and trace back from 21 decides
# film for field 31.
def best_index_case(gen):
    case = regions_start(gen, "best_index", "film frame whose band 2 is still")
    for i in range(40):
        t = 24 + i
        case.send(gen.bars(t, 3 + gen.film_source("32", 0, t), src_alt=50, alt_k0=8, alt_k1=12), gap=40)
    case.quiet()
    case.read_status_block()
    return case, lambda mask: (mask >> 12) & 0x3F == 0x3F


# name: stimulus, patch that makes the sign-off's change, its number in the sign-off's draw
CASES = {
    "read_data": (read_data_case, "read_data.patch", 10),
    "best_index": (best_index_case, "best_index.patch", 24),
}


def shown_frame(case):
    for frame in case.frames:
        if frame["current"] - case.epoch_base == SHOWN_FIELD:
            return frame
    return None


def run_bench(args, design, work, label, folder, name):
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    rtl = [os.path.abspath(os.path.join(folder, os.path.basename(p))) for p in design["files"]]
    files = [os.path.join(work, "defines.v")] + CELL_MODELS + args.quiet + rtl + [os.path.abspath(p) for p in bench["files"]]
    command = shlex.split(args.sim) + [bench["top"]] + files + [f"+test={name}", f"+period_ns={period}"]
    log = os.path.join(work, label + ".log")
    with open(log + ".cmd", "w") as out:
        out.write(shlex.join(command) + "\n")
    try:
        run = subprocess.run(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                             timeout=args.timeout)
        output = run.stdout
    except subprocess.TimeoutExpired:
        output = "time-out\n"
    open(log, "w").write(output)
    lines = [line for line in output.splitlines() if "warning" not in line]
    for line in lines:
        if "ERROR" in line or "BENCH" in line or "cycles" in line:
            print(f"  {name} {label}: {line}")
    ends = [line for line in lines if line.startswith("BENCH ")]
    return ends[-1] if ends else None


def main():
    parser = argparse.ArgumentParser(description="Bench runs that show surviving mutants at the block's ports")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default="rtl", help="RTL folder that the patches apply to")
    parser.add_argument("--model", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"),
                        help="folder of the reference model and its case generator")
    parser.add_argument("--patch", action="append", default=[], metavar="NAME=FILE",
                        help="patch that makes a case's change in place of its own in tests/mutants")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""), help="simulator command, followed by the top and the files")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--only", nargs="*", help="names of the cases to run")
    parser.add_argument("--pending")
    args = parser.parse_args()

    prefix = "survivor-cases"
    if not args.sim.strip():
        abort(prefix, "no simulator command (SIM_RUN)")
    patches = {name: os.path.join("tests", "mutants", patch) for name, (_, patch, _) in CASES.items()}
    for item in args.patch:
        name, _, path = item.partition("=")
        if name not in CASES or not path:
            abort(prefix, f"--patch {item} names no case")
        patches[name] = path
    sys.path.insert(0, os.path.abspath(args.model))
    gen = importlib.import_module("gen_cases")
    design = json.load(open(args.design))
    root = os.path.abspath(args.work)
    shutil.rmtree(root, ignore_errors=True)
    os.makedirs(root)

    # Memory models without their per-access messages, shared by every run
    args.quiet = []
    for macro in design.get("macros", []):
        copy = os.path.join(root, macro + ".v")
        text = open(os.path.join(MEMORY_MODELS, macro + ".v")).read()
        open(copy, "w").write(re.sub(r"parameter\s+VERBOSE\s*=\s*1", "parameter VERBOSE = 0", text))
        args.quiet.append(copy)

    verdict = Verdict(prefix, args.pending)
    for name, (build, _, number) in CASES.items():
        if args.only and name not in args.only:
            continue
        case, expected_mask = build(gen)
        work = os.path.join(root, name)
        os.makedirs(os.path.join(work, "tests", "cases"))
        path, words = case.write_file(os.path.join(work, "tests", "cases"))
        frame = shown_frame(case)
        print(f"{name} (mutant {number}): {len(case.fields) - 2} fields, {len(case.frames)} frames, {words} words; "
              f"field {SHOWN_FIELD} mask {frame['mask']:012x}" if frame else f"{name}: no frame for field {SHOWN_FIELD}")
        # The stimulus must still give the frame that it was written for
        verdict.check(f"{name}/stimulus", frame is not None and expected_mask(frame["mask"]),
                      f"mask of field {SHOWN_FIELD}: {frame['mask']:012x}" if frame else "no frame")

        shutil.copytree(args.rtl, os.path.join(work, "mutant", "rtl"))
        with open(patches[name]) as handle:
            if subprocess.run(["patch", "-s", "-p1", "-d", os.path.join(work, "mutant")], stdin=handle).returncode != 0:
                abort(prefix, f"{patches[name]} does not apply")
        with open(os.path.join(work, "defines.v"), "w") as out:
            out.write(f"`timescale {design['bench'].get('timescale', '1ns/1ps')}\n`define FUNCTIONAL\n`define UNIT_DELAY #1\n")

        for label, folder, expected in (("original", args.rtl, "BENCH PASS"),
                                        ("mutant", os.path.join(work, "mutant", "rtl"), "BENCH FAIL")):
            end = run_bench(args, design, work, label, folder, name)
            verdict.check(f"{name}/{label}", bool(end) and end.startswith(expected),
                          f"{end or 'no BENCH line'} (expected {expected})")
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())
