#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

from gen_cases import PATTERN_RAMP, Case, Config, Field, bars, film_source, startup  # noqa: E402
from ivtc_model import COLUMNS, average, line_hash, pixel  # noqa: E402
from verdict import Verdict, abort  # noqa: E402

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref")
CELL_MODELS = [os.path.join(KIT, "sky130_fd_sc_hd/verilog", name) for name in ("primitives.v", "sky130_fd_sc_hd.v")]
MEMORY_MODELS = os.path.join(KIT, "sky130_sram_macros/verilog")
NAME = "start_column"


# STIMULUS
# The regions run's start, then bars in 3:2 with stripes over column 5 of band 0 in four
# fields, so that one bottom-field frame has band 0 film in columns 0 to 4 and video in 5.
def build():
    case = Case(NAME, "bottom-field frame whose band 0 is film in column 3 and video in column 5")
    cfg = Config(film_enable=1, line_length=32, field_height=32, band_height=0, column_width=0,
                 motion_thresh=8, region_thresh=0, band_thresh=4, penalty=8, video_cost=60,
                 band_shift=2, global_shift=8, hysteresis=1)
    startup(case, cfg, pattern=PATTERN_RAMP, src=4)
    t = 0
    for _ in range(24):
        frame = film_source("32", 0, t)
        case.send(Field(top=int(t % 2 == 0), pattern=PATTERN_RAMP, src=4 + 4 * (frame % 4)), gap=40)
        t += 1
    case.configure(cfg.copy(band_height=4, column_width=1, region_thresh=2))
    for i in range(40):
        extra = {}
        if 7 <= i <= 10:
            extra = dict(overlay=t & 7, overlay_k0=0, overlay_lines=4, overlay_x0=10, overlay_samples=32)
        case.send(bars(t, 3 + film_source("32", 0, t), **extra), gap=40)
        t += 1
    case.quiet()
    case.read_status_block()
    return case


# The mutated start column reaches column 5 after three column ends instead of five, so line 0
# of a bottom-field frame takes region column 3's mask bit for columns 4 and 5.
def mutant_frames(case):
    changed = []
    for frame in case.frames:
        current = case.fields[frame["current"]]
        if current.top:
            continue
        paired = case.fields[frame["current"] - 1]
        line = []
        for p in range(frame["width"]):
            column = min((p >> 1) // case.core.cw(), COLUMNS - 1)
            if (frame["mask"] >> min(column, 3)) & 1:
                line.append(pixel(paired, 0, p))
            else:
                line.append(average(pixel(current, 0, p), pixel(current, 0, p)))
        if line_hash(line) != case.hashes[frame["hash"]]:
            changed.append(frame)
    return changed


def main():
    parser = argparse.ArgumentParser(description="Bench run that shows mutant 24 at the block's ports")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", required=True)
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""), help="simulator command, followed by the top and the files")
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--pending")
    args = parser.parse_args()

    prefix = "mutant-case"
    if not args.sim.strip():
        abort(prefix, "no simulator command (SIM_RUN)")
    design = json.load(open(args.design))
    bench = design["bench"]

    case = build()
    changed = mutant_frames(case)
    work = os.path.abspath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "tests", "cases"))
    path, words = case.write_file(os.path.join(work, "tests", "cases"))
    print(f"{NAME}: {len(case.fields) - 2} fields, {len(case.frames)} frames, {words} words; "
          f"frames that the mutant changes: {', '.join(str(f['current'] - 2) for f in changed) or 'none'}")

    shutil.copytree("rtl", os.path.join(work, "mutant", "rtl"))
    with open(os.path.join("tests", "mutants", "24.patch")) as handle:
        if subprocess.run(["patch", "-s", "-p1", "-d", os.path.join(work, "mutant")], stdin=handle).returncode != 0:
            abort(prefix, "tests/mutants/24.patch does not apply")

    quiet = []
    for name in design.get("macros", []):
        copy = os.path.join(work, name + ".v")
        text = open(os.path.join(MEMORY_MODELS, name + ".v")).read()
        open(copy, "w").write(re.sub(r"parameter\s+VERBOSE\s*=\s*1", "parameter VERBOSE = 0", text))
        quiet.append(copy)
    defines = os.path.join(work, "defines.v")
    with open(defines, "w") as out:
        out.write(f"`timescale {bench.get('timescale', '1ns/1ps')}\n`define FUNCTIONAL\n`define UNIT_DELAY #1\n")

    verdict = Verdict(prefix, args.pending)
    period = design["clocks"][0]["period_ns"]
    for label, folder, expected in (("original", "rtl", "BENCH PASS"),
                                    ("mutant", os.path.join(work, "mutant", "rtl"), "BENCH FAIL")):
        rtl = [os.path.abspath(os.path.join(folder, os.path.basename(p))) for p in design["files"]]
        files = [defines] + CELL_MODELS + quiet + rtl + [os.path.abspath(p) for p in bench["files"]]
        command = shlex.split(args.sim) + [bench["top"]] + files + [f"+test={NAME}", f"+period_ns={period}"]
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
                print(f"  {label}: {line}")
        ends = [line for line in lines if line.startswith("BENCH ")]
        verdict.check(label, bool(ends) and ends[-1].startswith(expected),
                      f"{ends[-1] if ends else 'no BENCH line'} (expected {expected})")
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())
