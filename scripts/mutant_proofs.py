#!/usr/bin/env python3
import argparse
import concurrent.futures
import itertools
import os
import re
import shutil
import subprocess
import sys
import threading
import time

from verdict import Verdict, abort

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref")
CELL_LIB = os.path.join(KIT, "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
MEMORY_LIBS = [os.path.join(KIT, "sky130_sram_macros/lib", name + "_TT_1p8V_25C.lib")
               for name in ("sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_2kbyte_1rw1r_32x512_8")]
CASES = "tests/mutants"

# label, patch, module, lemma, expected outcome and the inputs held at 0. Rows after the
# survivors 13 and 100 are the controls: visible changes, with and without a lemma, and a lemma
# that must fail.
PROOFS = [
    ("13", "13", "ivtc_cadence_dec", "13_lemma.sv", "equivalent"),
    ("100", "100", "ivtc_cadence_dec", "100_lemma.sv", "equivalent"),
    ("24", "24", "ivtc_recon_path", None, "different"),
    ("25", "25", "ivtc_recon_path", None, "different"),
    ("read_address", "read_address", "ivtc_cadence_dec", None, "different"),
    ("read_address_lemma", "read_address", "ivtc_cadence_dec", "13_lemma.sv", "different"),
    ("100_window", "100", "ivtc_cadence_dec", "100_window.sv", "lemma fails"),
    # Survivor 30 of the clock-gated draw holds in function mode alone, so its proof holds scan_en
    # at 0. The same lemma fails with scan_en free, and so does a lemma without the sum word's parity.
    ("total_out_count", "total_out_count", "ivtc_cadence_dec", "total_out_count_lemma.sv", "equivalent", ("scan_en",)),
    ("total_out_count_scan", "total_out_count", "ivtc_cadence_dec", "total_out_count_lemma.sv", "lemma fails"),
    ("total_out_count_negated", "total_out_count", "ivtc_cadence_dec", "total_out_count_negated.sv", "lemma fails",
     ("scan_en",)),
    # The trace gate's enable stuck open only loads its registers with the values that they hold
    ("trace_enable", "trace_enable", "ivtc_cadence_dec", None, "equivalent"),
]

# Rows take the provers' places in this order, longest first, and the rest after them in the order
# above. read_address_lemma sets the run's length and must never wait for a place.
START = ["read_address_lemma", "total_out_count_negated", "100_window", "total_out_count", "total_out_count_scan",
         "read_address", "13", "100"]

STATUS = re.compile(r"^Status = (-?\d+)")
ASSERTED = re.compile(r"was asserted in frame (\d+)")


class Stop:
    """Set to stop the calls that watch it, or the parent's."""

    def __init__(self, parent=None):
        self.event = threading.Event()
        self.parent = parent

    def set(self):
        self.event.set()

    def is_set(self):
        return self.event.is_set() or (self.parent is not None and self.parent.is_set())


class Places:
    """Places for the single-threaded processes (miter builds, provers, replays), given out by
    priority: a lower tuple first, and among equals the one that asked first."""

    def __init__(self, count):
        self.free = count
        self.waiting = []
        self.turns = itertools.count()
        self.changed = threading.Condition()

    def take(self, priority, stop):
        with self.changed:
            ticket = (priority, next(self.turns))
            self.waiting.append(ticket)
            while not stop.is_set() and not (self.free and min(self.waiting) == ticket):
                self.changed.wait(1)
            self.waiting.remove(ticket)
            self.changed.notify_all()
            if stop.is_set():
                return False
            self.free -= 1
            return True

    def give_back(self):
        with self.changed:
            self.free += 1
            self.changed.notify_all()


def abc(work, label, script, seconds, places, priority, stop):
    """One prover call. It ends without a status when stop is set, before or while it runs."""
    log = os.path.join(work, label + ".log")
    command = ["yosys-abc", "-c", script]
    with open(log + ".cmd", "w") as out:
        out.write(" ".join(command[:2]) + " '" + script + "'\n")
    if not places.take(priority, stop):
        return None, None, 0, ["stopped before it started"]
    started = time.time()
    ended = None
    try:
        # The output goes to a file, since a full pipe would hold the prover while it is polled
        with open(log + ".raw", "w") as raw:
            run = subprocess.Popen(command, cwd=work, stdout=raw, stderr=subprocess.STDOUT)
            while ended is None:
                try:
                    run.wait(timeout=1)
                    break
                except subprocess.TimeoutExpired:
                    pass
                if stop.is_set():
                    ended = "stopped"
                elif time.time() - started > seconds + 600:
                    ended = "wall time-out"
                if ended:
                    run.kill()
                    run.wait()
    finally:
        places.give_back()
    elapsed = time.time() - started
    with open(log + ".raw", errors="replace") as raw:
        output = raw.read()
    os.remove(log + ".raw")
    if ended:
        output += f"\n{ended} after {elapsed:.0f} s\n"
    # The prover prints a progress line for each step; the log keeps the rest
    kept = [line for line in output.splitlines() if not re.match(r"^\s*\d+ : ", line)]
    with open(log, "w") as out:
        out.write("\n".join(kept) + "\n")
    status = None
    frame = None
    if ended != "stopped":
        for line in kept:
            match = STATUS.match(line)
            if match:
                status = int(match.group(1))
            match = ASSERTED.search(line)
            if match:
                frame = int(match.group(1))
    return status, frame, elapsed, kept


def result_lines(kept):
    wanted = ("Property", "Status", "asserted", "Invariant", "Verification", "UNSAT", "SATISFIABLE", "lat =",
              "timeout", "time-out", "stopped")
    return [re.sub(r"\x1b\[[0-9;]*m", "", line).strip() for line in kept if any(word in line for word in wanted)]


def first_difference(work, cex, places, priority):
    """Replays a counterexample on the miter and names the first output pair that differs."""
    with open(os.path.join(work, "miter.aig"), "rb") as handle:
        header = handle.readline().split()
    inputs, latches = int(header[2]), int(header[3])
    frames = {}
    for line in open(cex):
        match = re.match(r"pi(\d+)@(\d+)=(\d)", line)
        if match:
            frames.setdefault(int(match.group(2)), {})[int(match.group(1))] = match.group(3)
    witness = os.path.join(work, "cex.aiw")
    with open(witness, "w") as out:
        out.write("1\nb0\n" + "0" * latches + "\n")
        for step in sorted(frames):
            out.write("".join(frames[step].get(i, "0") for i in range(inputs)) + "\n")
        out.write(".\n")
    places.take(priority, Stop())
    try:
        subprocess.run(["yosys", "-q", "-p", "read_rtlil miter.il; sim -clock in_clk -r cex.aiw -map miter.aim -vcd cex.vcd"],
                       cwd=work, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=1800)
    finally:
        places.give_back()
    return vcd_difference(os.path.join(work, "cex.vcd"))


def vcd_difference(path):
    if not os.path.exists(path):
        return "no trace"
    names = {}
    values = {}
    step = 0
    for line in open(path):
        line = line.strip()
        if line.startswith("$var"):
            fields = line.split()
            names.setdefault(fields[3], []).append(fields[4])
        elif line.startswith("#"):
            step = int(line[1:])
        elif line.startswith("b"):
            value, key = line[1:].split()
            for name in names.get(key, []):
                values.setdefault(name, []).append((step, value))
        elif line and line[0] in "01xz":
            for name in names.get(line[1:], []):
                values.setdefault(name, []).append((step, line[0]))

    def at(name, when):
        current = None
        for moment, value in values.get(name, []):
            if moment <= when:
                current = value
        return current

    moments = sorted({moment for changes in values.values() for moment, _ in changes})
    for moment in moments:
        for name in sorted(values):
            if not name.startswith("gold_"):
                continue
            gold, gate = at(name, moment), at("gate_" + name[5:], moment)
            if gold != gate and gold is not None and gate is not None:
                # The replay's clock has its first rising edge at 10 and one every 10 after it
                return (f"{name[5:]} is {int(gold, 2):#x} in the original and {int(gate, 2):#x} in the mutant "
                        f"after {moment // 10} clock edges")
    return "no output pair differs in the replay"


def prove(args, places, rank, label, name, module, lemma, expected, held=()):
    work = os.path.abspath(os.path.join(args.work, label))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    shutil.copytree(args.rtl, os.path.join(work, "rtl"))
    shutil.copytree(args.rtl, os.path.join(work, "original"))
    patch = os.path.abspath(os.path.join(CASES, name + ".patch"))
    with open(patch) as handle:
        applied = subprocess.run(["patch", "-s", "-p1", "--batch", "--no-backup-if-mismatch", "-r", "-"], cwd=work,
                                 stdin=handle, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if applied.returncode != 0:
        return label, expected, "error", [f"patch {patch} does not apply: {applied.stdout.strip()}"], 0
    environment = dict(os.environ, MITER_TOP=module, MITER_GOLD=os.path.join(work, "original"),
                       MITER_GATE=os.path.join(work, "rtl"), MITER_OUT=work,
                       MITER_LIBS=" ".join([CELL_LIB] + MEMORY_LIBS), MITER_BANDS=str(args.bands),
                       MITER_HOLD=" ".join(held))
    if lemma:
        environment["MITER_LEMMA"] = os.path.abspath(os.path.join(CASES, lemma))
    started = time.time()
    places.take((rank, 0), Stop())
    try:
        built = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "miter.log"), "-y",
                                os.path.abspath("scripts/mutant_miter.py")],
                               env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    finally:
        places.give_back()
    notes = [line for line in built.stdout.splitlines() if line.startswith("MITER")]
    with open(os.path.join(work, "miter.out"), "w") as out:
        out.write(built.stdout)
    if built.returncode != 0 or not os.path.exists(os.path.join(work, "miter.aig")):
        return label, expected, "error", notes or ["the miter was not written"], time.time() - started

    seconds = args.seconds
    plain = "read_aiger miter.aig; strash; scorr"
    constrained = "read_aiger miter.aig; strash; constr -N 1; scorr -c; constr -r"
    if lemma:
        # The lemma on its own output, and the miter with the lemma as a constraint, which counts
        # only once the lemma is proved. Where signal correspondence leaves the lemma's output
        # without logic, induction alone has proved it. A row whose lemma should hold proves the
        # miter beside the lemma, since it needs both answers. A control whose lemma should fail
        # starts the miter only after a proved lemma, to leave its place to other rows.
        miter_stop = Stop()
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as stages:
            lemma_job = stages.submit(check_output, work, "lemma", plain + "; cone -O 1", seconds, places, (rank, 1),
                                      Stop())
            miter_job = None
            if expected != "lemma fails":
                miter_job = stages.submit(check_output, work, "miter", constrained, seconds, places, (rank, 2),
                                          miter_stop, fold=True)
            status, frame, cex, lines = lemma_job.result()
            if status != 1:
                miter_stop.set()
                outcome = "lemma fails" if status == 0 else "lemma not proved"
                return label, expected, outcome, notes + lines, time.time() - started
            if miter_job is None:
                miter_job = stages.submit(check_output, work, "miter", constrained, seconds, places, (rank, 2),
                                          miter_stop, fold=True)
            status, frame, cex, more = miter_job.result()
            lines += more
    else:
        status, frame, cex, lines = check_output(work, "miter", plain, seconds, places, (rank, 2), Stop())
    if status == 1:
        outcome = "equivalent"
    elif status == 0 and frame is not None:
        outcome = "different"
        lines.append("first difference: " + first_difference(work, cex, places, (rank, 3)))
    else:
        outcome = "undecided"
    return label, expected, outcome, notes + lines, time.time() - started


def check_output(work, label, start, seconds, places, priority, stop, fold=False):
    """Induction, then PDR and BMC side by side where induction leaves logic behind. With fold,
    the miter's second output is a constraint, which PDR and BMC take folded into the property.
    Returns the status, the frame and file of a counterexample, and the result lines."""
    # Induction writes the network it leaves, and PDR and BMC start from that file. Signal
    # correspondence takes most of each call, so they no longer repeat it.
    reduced = label + "_reduced.aig"
    if fold:
        induction = f"{start}; write_aiger {reduced}; cone -O 0; scleanup"
        script = f"read_aiger {reduced}; strash; constr -N 1; fold; scleanup"
    else:
        induction = f"{start}; scleanup; write_aiger {reduced}"
        script = f"read_aiger {reduced}"
    status, frame, elapsed, kept = abc(work, label + "_induction", f"{induction}; print_stats; sat; print_status",
                                       seconds, places, priority + (0,), stop)
    lines = [f"{label}, induction ({elapsed:.0f} s): {line}" for line in result_lines(kept)]
    if status == 1 and any(re.search(r"lat =\s+0\s", line) for line in kept):
        return status, None, None, lines
    if stop.is_set():
        return None, None, None, lines

    # PDR proves or finds a counterexample, and BMC finds a deep counterexample sooner (frame 245
    # of 100_window). The first answer stops the other engine.
    race = Stop(stop)
    engines = [("PDR", label, f"pdr -T {seconds}"), ("BMC", label + "_bmc", f"bmc3 -T {seconds}")]

    def run(order, engine, log, command):
        cex = os.path.join(work, f"{log}_cex.txt")
        status, frame, elapsed, kept = abc(work, log, f"{script}; print_stats; {command}; print_status; "
                                           f"write_cex -n {os.path.basename(cex)}", seconds, places,
                                           priority + (order,), race)
        answered = (status == 0 and frame is not None) or (engine == "PDR" and status == 1)
        if answered:
            race.set()
        return answered, status, frame, cex, elapsed, kept

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(engines)) as pool:
        jobs = [pool.submit(run, order + 1, *engine) for order, engine in enumerate(engines)]
    answers = []
    for (engine, _, _), job in zip(engines, jobs):
        answered, status, frame, cex, elapsed, kept = job.result()
        lines += [f"{label}, {engine} ({elapsed:.0f} s): {line}" for line in result_lines(kept)]
        if answered:
            answers.append((status, frame, cex))
    if len({status for status, _, _ in answers}) > 1:
        lines.append(f"{label}: PDR proved what BMC refuted")
        return None, None, None, lines
    if answers:
        return answers[0] + (lines,)
    return None, None, None, lines


def main():
    parser = argparse.ArgumentParser(description="Sequential equivalence of the RTL and each mutated copy, module by module")
    parser.add_argument("--work", required=True)
    parser.add_argument("--rtl", default="rtl", help="RTL folder that the patches apply to")
    parser.add_argument("--threads", type=int, default=3,
                        help="processes that run side by side (miter builds, provers, replays), one thread each")
    parser.add_argument("--seconds", type=int, default=1800, help="time limit of each prover call")
    parser.add_argument("--bands", type=int, default=10)
    parser.add_argument("--only", nargs="*", help="names of the rows to run")
    parser.add_argument("--pending", help="pending list whose mutant-proofs/ rows are open")
    args = parser.parse_args()

    prefix = "mutant-proofs"
    for path in [CELL_LIB] + MEMORY_LIBS:
        if not os.path.exists(path):
            abort(prefix, f"{path} is missing")
    for tool in ("yosys", "yosys-abc", "patch"):
        if shutil.which(tool) is None:
            abort(prefix, f"{tool} is not installed")
    rows = [row for row in PROOFS if not args.only or row[0] in args.only]
    order = sorted(rows, key=lambda row: START.index(row[0]) if row[0] in START else len(START) + PROOFS.index(row))
    os.makedirs(args.work, exist_ok=True)

    verdict = Verdict(prefix, args.pending)
    places = Places(args.threads)
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(rows)) as pool:
        jobs = [pool.submit(prove, args, places, order.index(row), *row) for row in rows]
        for job in jobs:
            label, expected, outcome, lines, elapsed = job.result()
            for line in lines:
                print(f"  {label}: {line}")
            verdict.check(label, outcome == expected, f"{outcome} (expected {expected}), {elapsed:.0f} s")
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())
