#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile

# STA SESSION
# One corner a session. Every SCE pin is listed first. A scan flop's scan enable is timed from
# scan_en as launched by its own register's clock, and a clock gate's test enable against the
# clock at the gate's CLK pin, where the latch closes, as the clock gating check times its enable.
STA_SCRIPT = """
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_verilog {netlist}
link_design {top}
set ::clock_tree_built 1
read_sdc {sdc}
read_spef {spef}
set_propagated_clock [all_clocks]

foreach pin [get_pins -hierarchical */SCE] {{
  puts [format "SCE\\t%s\\t%s" [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]]
}}

# SCAN FLOPS
set kinds(flop) {{}}
foreach clock [all_clocks] {{
  set name [get_name $clock]
  set enables {{}}
  foreach flop [all_registers -clock $clock -edge_triggered -cells] {{
    set pin [get_pins -quiet [get_full_name $flop]/SCE]
    if {{$pin == {{}}}} {{
      puts "PLAIN\\t$name\\t[get_full_name $flop]"
      continue
    }}
    lappend enables $pin
    puts [format "ENABLE\\tflop\\t%s\\t%s\\t%s" $name [get_full_name $pin] [get_property $pin slew_max]]
  }}
  lappend kinds(flop) $name $enables
}}

# CLOCK GATES
set kinds(gate) {{}}
foreach clock [all_clocks] {{
  set gates($clock) {{}}
}}
foreach pin [get_pins -hierarchical */SCE] {{
  set cell [get_cells -of_objects $pin]
  if {{![string match *dlclkp* [get_property $cell ref_name]]}} {{
    continue
  }}
  foreach clock [get_property [get_pins [get_full_name $cell]/CLK] clocks] {{
    lappend gates($clock) $pin
    puts [format "ENABLE\\tgate\\t%s\\t%s\\t%s" [get_name $clock] [get_full_name $pin] [get_property $pin slew_max]]
  }}
}}
foreach clock [all_clocks] {{
  lappend kinds(gate) [get_name $clock] $gates($clock)
}}

# PATHS
foreach kind {{flop gate}} {{
  foreach {{name enables}} $kinds($kind) {{
    if {{$enables == {{}}}} {{
      continue
    }}
    set clock [get_clocks $name]
    set ends [find_timing_paths -from $clock -to $enables -path_delay {delay} \\
      -group_path_count [expr {{[llength $enables] + 1}}] -endpoint_path_count 1]
    foreach end $ends {{
      puts [format "PATH\\t%s\\t%s\\t%s\\t%s" $name [get_full_name [get_property $end endpoint]] \\
        [get_full_name [get_property $end startpoint]] [get_property $end slack]]
    }}
    report_checks -from $clock -to $enables -path_delay {delay} -format full_clock_expanded -digits 3 >> {paths}
  }}
}}
exit
"""

FIELDS = ["corner", "check", "kind", "clock", "pin", "start", "slack_ns", "slew_ns"]
KINDS = {"flop": "scan enables of flops", "gate": "test enables of clock gates"}

# Warnings that the netlist and its parasitics bring every time: the netlist leaves the antenna
# diodes out, which the SPEF still names
EXPECTED = re.compile(r"Warning.*(instance|net) ANTENNA_\d+(:DIODE)? not found")


class Session:
    """What one corner's timer printed: every SCE pin, the timed ones and the paths to them."""

    def __init__(self, corner, check):
        self.corner = corner
        self.check = check
        self.pins = {}
        self.enables = {}
        self.timed = {}
        self.plain = []
        self.problems = []
        self.returncode = 0


def measure(corner, role, libs, args, paths):
    check = "setup" if role == "slow" else "hold"
    session = Session(corner, check)
    script = STA_SCRIPT.format(libs=" ".join(libs), netlist=args.netlist, top=args.top, spef=args.spef,
                               sdc=os.path.abspath(args.sdc), delay="max" if check == "setup" else "min",
                               paths=paths)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        path = handle.name
    try:
        run = subprocess.run([args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), path],
                             capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        session.returncode = -1
        session.problems.append(f"the timer took over {args.timeout} s")
        return session
    except OSError as error:
        session.returncode = -1
        session.problems.append(f"the timer did not start: {error}")
        return session
    finally:
        os.unlink(path)
    session.returncode = run.returncode
    for line in run.stdout.splitlines():
        fields = line.split("\t")
        try:
            if fields[0] == "SCE":
                session.pins[fields[1]] = fields[2]
            elif fields[0] == "ENABLE":
                session.enables[fields[3]] = (fields[1], fields[2], float(fields[4]))
            elif fields[0] == "PATH":
                session.timed[fields[2]] = (fields[1], fields[3], float(fields[4]))
            elif fields[0] == "PLAIN":
                session.plain.append(fields[2])
        except (IndexError, ValueError):
            session.problems.append(f"unread line: {line}")
    session.problems += [line for line in (run.stdout + run.stderr).splitlines()
                         if re.match(r"(Error|Warning)", line) and not EXPECTED.match(line)]
    return session


def judge(session, rows):
    corner, check = session.corner, session.check
    enables, timed = session.enables, session.timed
    failures = 0
    if session.returncode != 0 or session.problems:
        for line in session.problems[:20]:
            print(f"  {line}")
        print(f"FAIL {corner} read: the timer ended with {session.returncode} and {len(session.problems)} errors, "
              f"unexpected warnings or unread lines")
        failures += 1
    if session.plain:
        print(f"  note: {len(session.plain)} clocked cells have no SCE pin and are no scan flops, first "
              f"{session.plain[0]}")
    if not session.pins:
        print(f"FAIL {corner} {check}: no SCE pin found")
        return failures + 1
    for kind in KINDS:
        if not any(owner == kind for owner, _, _ in enables.values()):
            print(f"FAIL {corner} {check}: no {KINDS[kind]} found")
            failures += 1

    # Every SCE pin must be a scan flop's or a clock gate's, on a clock, with a path from scan_en
    unknown = sorted(pin for pin in session.pins if pin not in enables)
    if unknown:
        print(f"FAIL {corner} untimed: {len(unknown)} of {len(session.pins)} SCE pins are on no scan flop or "
              f"clock gate with a clock, first {unknown[0]} ({session.pins[unknown[0]]})")
        failures += 1
    untimed = sorted(pin for pin in enables if pin not in timed)
    if untimed:
        print(f"FAIL {corner} untimed: {len(untimed)} of {len(enables)} SCE pins have no {check} path from "
              f"their clock, first {untimed[0]} ({' on '.join(enables[untimed[0]][:2])})")
        failures += 1
    foreign = sorted(pin for pin, (_, start, _) in timed.items() if start != "scan_en")
    if foreign:
        print(f"FAIL {corner} source: {len(foreign)} SCE pins are driven from elsewhere than scan_en, first "
              f"{foreign[0]} from {timed[foreign[0]][1]}")
        failures += 1

    print(f"{'corner':<14} {'check':<6} {'kind':<5} {'clock':<9} {'pins':>6} {'timed':>6} {'worst':>8} {'best':>8} "
          f"{'slew':>6}  worst at")
    for kind in KINDS:
        for clock in sorted({clock for owner, clock, _ in enables.values() if owner == kind}):
            pins = [pin for pin, (owner, at, _) in enables.items() if owner == kind and at == clock]
            slacks = [(timed[pin][2], pin) for pin in pins if pin in timed]
            slew = max(enables[pin][2] for pin in pins)
            if slacks:
                worst, best = min(slacks), max(slacks)
                print(f"{corner:<14} {check:<6} {kind:<5} {clock:<9} {len(pins):>6} {len(slacks):>6} {worst[0]:>8.3f} "
                      f"{best[0]:>8.3f} {slew:>6.3f}  {worst[1]}")
            else:
                print(f"{corner:<14} {check:<6} {kind:<5} {clock:<9} {len(pins):>6} {0:>6} {'—':>8} {'—':>8} {slew:>6.3f}")
    for pin, (kind, clock, slew) in sorted(enables.items()):
        start, slack = (timed[pin][1], timed[pin][2]) if pin in timed else ("", "")
        rows.append({"corner": corner, "check": check, "kind": kind, "clock": clock, "pin": pin, "start": start,
                     "slack_ns": slack, "slew_ns": slew})

    if not timed:
        print(f"FAIL {corner} {check}: no path from scan_en")
        return failures + 1
    for kind in KINDS:
        slacks = [(slack, pin) for pin, (_, _, slack) in timed.items() if enables.get(pin, ("",))[0] == kind]
        if not slacks:
            continue
        worst = min(slacks)
        violated = [slack for slack, _ in slacks if slack < 0]
        count = len([pin for pin, (owner, _, _) in enables.items() if owner == kind])
        if violated:
            print(f"FAIL {corner} {check}: {len(violated)} of {len(slacks)} {KINDS[kind]} under 0 ns, worst "
                  f"{worst[0]:.3f} ns at {worst[1]}")
            failures += 1
        else:
            print(f"PASS {corner} {check}: {len(slacks)} of {count} {KINDS[kind]} timed, worst slack "
                  f"{worst[0]:.3f} ns at {worst[1]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of scan_en at every scan flop's and clock "
                                                 "gate's SCE pin, in shift mode with scan_en free")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="shift constraints with scan_en free")
    parser.add_argument("--top", default="ivtc")
    parser.add_argument("--corner", action="append", default=[], metavar="NAME:ROLE:LIB,LIB",
                        help="a corner, its role (slow for setup, fast for hold) and its Liberty files")
    parser.add_argument("--report", help="table of every SCE pin at every corner")
    parser.add_argument("--paths", help="the worst path of each clock at each corner, as the timer reports it")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in [args.netlist, args.spef, args.sdc]:
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} is missing")
            print("SCAN ENABLE FAIL: inputs missing")
            return 1
    roles = {}
    for corner in args.corner:
        name, role, libs = corner.split(":", 2)
        if role not in ("slow", "fast"):
            parser.error(f"corner {name}: role must be slow or fast")
        roles[role] = (name, libs.split(","))
    paths = os.path.abspath(args.paths) if args.paths else os.devnull
    if args.paths and os.path.exists(paths):
        os.unlink(paths)

    failures = 0
    rows = []
    for role in ("slow", "fast"):
        if role not in roles:
            print(f"FAIL corners: no {role} corner given")
            failures += 1
            continue
        name, libs = roles[role]
        failures += judge(measure(name, role, libs, args, paths), rows)
    if args.report:
        with open(args.report, "w", newline="") as handle:
            writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
    if failures:
        print(f"SCAN ENABLE FAIL: {failures} check(s) failed")
        return 1
    print("SCAN ENABLE PASS: every scan flop's scan enable and every clock gate's test enable is timed from scan_en "
          "in shift mode, setup at the slow corner and hold at the fast one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
