#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib

from verdict import Verdict, abort

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref")
CELL_MODELS = [os.path.join(KIT, "sky130_fd_sc_hd/verilog", name) for name in ("primitives.v", "sky130_fd_sc_hd.v")]
MEMORY_MODELS = os.path.join(KIT, "sky130_sram_macros/verilog")
CHECKERS = ["tb/ivtc_index_check.sv", "tb/ivtc_status_check.sv"]
FAILURE = re.compile(r"BENCH FAIL|ERROR|[Ee]rror|[Aa]ssertion|index check: .*past|status check: .*(before|still|not held)")


def main():
    parser = argparse.ArgumentParser(description="The bench's runs with the checkers that are bound into the RTL")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-dir", help="folder whose files replace the design's RTL files of the same name")
    parser.add_argument("--config", help="sign-off configuration whose second benches of the same testbench run too")
    parser.add_argument("--runs", nargs="*", help="run names (test=ring,stall=1) to take; default every run")
    parser.add_argument("--without-checkers", action="store_true",
                        help="the sign-off bench alone, with no checker bound into the RTL")
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--sim", default=os.environ.get("SIM_RUN", ""), help="simulator command, followed by the top and the files")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    parser.add_argument("--pending", help="pending list whose bench-checks/ rows are open")
    args = parser.parse_args()

    prefix = "bench-checks"
    if not args.sim.strip():
        abort(prefix, "no simulator command (SIM_RUN)")
    if not os.path.exists(args.design):
        abort(prefix, f"{args.design} is missing")
    design = json.load(open(args.design))
    bench = design["bench"]
    rtl = []
    for path in design["files"]:
        replaced = os.path.join(args.rtl_dir, os.path.basename(path)) if args.rtl_dir else None
        rtl.append(replaced if replaced and os.path.exists(replaced) else path)
    memories = [os.path.join(MEMORY_MODELS, name + ".v") for name in design.get("macros", [])]
    checkers = [] if args.without_checkers else CHECKERS
    for path in rtl + memories + CELL_MODELS + bench["files"] + checkers:
        if not os.path.exists(path):
            abort(prefix, f"{path} is missing")
    os.makedirs(args.work, exist_ok=True)

    # The memory models print every access unless VERBOSE is 0, so the runs use quiet copies
    quiet = []
    for path in memories:
        copy = os.path.join(args.work, os.path.basename(path))
        text = re.sub(r"parameter\s+VERBOSE\s*=\s*1", "parameter VERBOSE = 0", open(path).read())
        open(copy, "w").write(text)
        quiet.append(copy)

    # The clock gate cell comes from the kit's functional model
    defines = os.path.join(args.work, "defines.v")
    with open(defines, "w") as out:
        out.write(f"`timescale {bench.get('timescale', '1ns/1ps')}\n`define FUNCTIONAL\n`define UNIT_DELAY #1\n")

    files = [defines] + CELL_MODELS + quiet + [os.path.abspath(path) for path in rtl + bench["files"] + checkers]
    period = design["clocks"][0]["period_ns"]
    run_plusargs = list(bench["plusargs"])
    if args.config:
        for table in tomllib.load(open(args.config, "rb")).get("extra_bench", []):
            if table.get("top") != bench["top"] or table.get("files") != bench["files"]:
                abort(prefix, f"{args.config}: a second bench other than {bench['top']} of {args.design}")
            run_plusargs += table.get("plusargs", [])
    runs = {",".join(word.lstrip("+") for word in plusargs.split()): plusargs.split() for plusargs in run_plusargs}
    if args.runs:
        unknown = [name for name in args.runs if name not in runs]
        if unknown:
            abort(prefix, f"no such run in {args.design}: {', '.join(unknown)}")
        runs = {name: runs[name] for name in args.runs}

    verdict = Verdict(prefix, args.pending)
    for name, plusargs in runs.items():
        command = shlex.split(args.sim) + [bench["top"]] + files + plusargs + [f"+period_ns={period}"]
        log = os.path.join(args.work, name.replace("/", "_") + ".log")
        with open(log + ".cmd", "w") as out:
            out.write(shlex.join(command) + "\n")
        try:
            run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                 timeout=args.timeout)
            output, status = run.stdout, run.returncode
        except subprocess.TimeoutExpired:
            output, status = "", None
        except OSError as error:
            abort(prefix, f"the simulator did not start: {error}")
        open(log, "w").write(output)
        lines = output.splitlines()
        failures = [line for line in lines if FAILURE.search(line)]
        index_errors = [line for line in failures if "index check: " in line]
        status_errors = [line for line in failures if "status check: " in line]
        bench_errors = [line for line in failures if line not in index_errors and line not in status_errors]
        index_lines = [line for line in lines if line.startswith("index check: ") and "checked" in line]
        status_lines = [line for line in lines if line.startswith("status check: ") and "followed" in line]

        # BENCH
        if status is None:
            verdict.check(f"run/{name}", False, f"no end after {args.timeout} s; log in {log}")
            continue
        if bench_errors:
            verdict.check(f"run/{name}", False, f"{bench_errors[0].strip()}; log in {log}")
        elif "BENCH PASS" not in output:
            verdict.check(f"run/{name}", False, f"exit {status} without BENCH PASS; log in {log}")
        elif status != 0 and not (index_errors or status_errors):
            verdict.check(f"run/{name}", False, f"BENCH PASS but exit {status}; log in {log}")
        else:
            verdict.check(f"run/{name}", True, "BENCH PASS")
        if args.without_checkers:
            continue

        # INDEX CHECKER
        if index_errors:
            verdict.check(f"index/{name}", False,
                          f"{index_errors[0].strip()} ({len(index_errors)} in all); log in {log}")
        elif len(index_lines) < 2:
            verdict.check(f"index/{name}", False, f"the index checker did not report; log in {log}")
        else:
            verdict.check(f"index/{name}", True, "; ".join(line.split(": ", 1)[1] for line in index_lines))

        # STATUS CHECKER
        if status_errors:
            verdict.check(f"status/{name}", False,
                          f"{status_errors[0].strip()} ({len(status_errors)} in all); log in {log}")
        elif not status_lines:
            verdict.check(f"status/{name}", False, f"the status checker did not report; log in {log}")
        else:
            latencies = [tuple(map(int, found.groups())) for line in status_lines
                         if (found := re.search(r"ring edge (\d+) to (\d+)", line))]
            low = min(first for first, _ in latencies)
            high = max(last for _, last in latencies)
            changes = sum(int(re.search(r"followed (\d+)", line).group(1)) for line in status_lines)
            verdict.check(f"status/{name}", True, f"{changes} changes shown at ring edge {low} to {high}")
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())
