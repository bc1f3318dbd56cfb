#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile

# STA SESSION
# One corner a session. A scan enable is the SCE pin of an edge-triggered register, and each is
# timed from scan_en as launched by its own register's clock.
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
    puts [format "ENABLE\\t%s\\t%s\\t%s" $name [get_full_name $pin] [get_property $pin slew_max]]
  }}
  if {{$enables == {{}}}} {{
    continue
  }}
  set ends [find_timing_paths -from $clock -to $enables -path_delay {delay} \\
    -group_path_count [expr {{[llength $enables] + 1}}] -endpoint_path_count 1]
  foreach end $ends {{
    puts [format "PATH\\t%s\\t%s\\t%s\\t%s" $name [get_full_name [get_property $end endpoint]] \\
      [get_full_name [get_property $end startpoint]] [get_property $end slack]]
  }}
  report_checks -from $clock -to $enables -path_delay {delay} -format full_clock_expanded -digits 3 >> {paths}
}}
exit
"""

FIELDS = ["corner", "check", "clock", "pin", "start", "slack_ns", "slew_ns"]

# Warnings that the netlist and its parasitics bring every time: the netlist leaves the antenna
# diodes out, which the SPEF still names
EXPECTED = re.compile(r"Warning.*(instance|net) ANTENNA_\d+(:DIODE)? not found")


def measure(corner, role, libs, args, paths):
    check = "setup" if role == "slow" else "hold"
    script = STA_SCRIPT.format(libs=" ".join(libs), netlist=args.netlist, top=args.top, spef=args.spef,
                               sdc=os.path.abspath(args.sdc), delay="max" if check == "setup" else "min",
                               paths=paths)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        path = handle.name
    try:
        run = subprocess.run([args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), path],
                             capture_output=True, text=True, timeout=args.timeout)
    finally:
        os.unlink(path)
    enables, timed, plain = {}, {}, []
    for line in run.stdout.splitlines():
        fields = line.split("\t")
        if fields[0] == "ENABLE":
            enables[fields[2]] = (fields[1], float(fields[3]))
        elif fields[0] == "PATH":
            timed[fields[2]] = (fields[1], fields[3], float(fields[4]))
        elif fields[0] == "PLAIN":
            plain.append(fields[2])
    problems = [line for line in (run.stdout + run.stderr).splitlines()
                if re.match(r"(Error|Warning)", line) and not EXPECTED.match(line)]
    return check, enables, timed, plain, run.returncode, problems


def judge(corner, check, enables, timed, plain, returncode, problems, rows):
    failures = 0
    if returncode != 0 or problems:
        for line in problems[:20]:
            print(f"  {line}")
        print(f"FAIL {corner} read: the timer ended with {returncode} and {len(problems)} errors or unexpected warnings")
        failures += 1
    if plain:
        print(f"  note: {len(plain)} clocked cells have no SCE pin and are no scan flops, first {plain[0]}")
    if not enables:
        print(f"FAIL {corner} {check}: no scan enable found")
        return failures + 1
    untimed = sorted(pin for pin in enables if pin not in timed)
    if untimed:
        print(f"FAIL {corner} untimed: {len(untimed)} of {len(enables)} scan enables have no {check} path from "
              f"their clock, first {untimed[0]}")
        failures += 1
    foreign = sorted(pin for pin, (_, start, _) in timed.items() if start != "scan_en")
    if foreign:
        print(f"FAIL {corner} source: {len(foreign)} scan enables are driven from elsewhere than scan_en, first "
              f"{foreign[0]} from {timed[foreign[0]][1]}")
        failures += 1

    print(f"{'corner':<14} {'check':<6} {'clock':<9} {'enables':>7} {'timed':>6} {'worst':>8} {'best':>8} "
          f"{'slew':>6}  worst at")
    for clock in sorted({clock for clock, _ in enables.values()}):
        pins = [pin for pin, (owner, _) in enables.items() if owner == clock]
        slacks = [(timed[pin][2], pin) for pin in pins if pin in timed]
        slew = max(enables[pin][1] for pin in pins)
        if slacks:
            worst, best = min(slacks), max(slacks)
            print(f"{corner:<14} {check:<6} {clock:<9} {len(pins):>7} {len(slacks):>6} {worst[0]:>8.3f} "
                  f"{best[0]:>8.3f} {slew:>6.3f}  {worst[1]}")
        else:
            print(f"{corner:<14} {check:<6} {clock:<9} {len(pins):>7} {0:>6} {'—':>8} {'—':>8} {slew:>6.3f}")
    for pin, (clock, slew) in sorted(enables.items()):
        start, slack = (timed[pin][1], timed[pin][2]) if pin in timed else ("", "")
        rows.append({"corner": corner, "check": check, "clock": clock, "pin": pin, "start": start,
                     "slack_ns": slack, "slew_ns": slew})

    if not timed:
        print(f"FAIL {corner} {check}: no path from scan_en")
        return failures + 1
    violated = [(slack, pin) for pin, (_, _, slack) in timed.items() if slack < 0]
    worst = min((slack, pin) for pin, (_, _, slack) in timed.items())
    if violated:
        print(f"FAIL {corner} {check}: {len(violated)} of {len(timed)} scan enables under 0 ns, worst "
              f"{worst[0]:.3f} ns at {worst[1]}")
        failures += 1
    else:
        print(f"PASS {corner} {check}: {len(timed)} of {len(enables)} scan enables timed from scan_en, worst slack "
              f"{worst[0]:.3f} ns at {worst[1]}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Setup and hold of scan_en at every scan enable, in shift mode "
                                                 "with scan_en free")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", required=True, help="shift constraints with scan_en free")
    parser.add_argument("--top", default="ivtc")
    parser.add_argument("--corner", action="append", default=[], metavar="NAME:ROLE:LIB,LIB",
                        help="a corner, its role (slow for setup, fast for hold) and its Liberty files")
    parser.add_argument("--report", help="table of every scan enable at every corner")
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
        failures += judge(name, *measure(name, role, libs, args, paths), rows)
    if args.report:
        with open(args.report, "w", newline="") as handle:
            writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
            writer.writeheader()
            writer.writerows(rows)
    if failures:
        print(f"SCAN ENABLE FAIL: {failures} check(s) failed")
        return 1
    print("SCAN ENABLE PASS: every scan enable is timed from scan_en in shift mode, setup at the slow corner and "
          "hold at the fast one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
