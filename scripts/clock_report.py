#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys
import tempfile

# STA SESSION
# One corner a session, so that every arrival belongs to that corner's libraries alone.
STA_SCRIPT = """
foreach lib {{{libs}}} {{
  read_liberty $lib
}}
read_verilog {netlist}
link_design {top}
read_spef {spef}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]

# Register clock pins, clock gates left out, then the memories' clock pins
foreach clock [all_clocks] {{
  set name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {{
    set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {{[string match *dlclkp* $cell]}} {{
      continue
    }}
    puts [format "SINK\\t%s\\tregister\\t%s\\t%s" $name [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }}
}}
foreach pin [get_pins -hierarchical */clk*] {{
  set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  if {{![string match *sky130_sram_* $cell]}} {{
    continue
  }}
  foreach clock [get_property $pin clocks] {{
    puts [format "SINK\\t%s\\tmemory\\t%s\\t%s" [get_name $clock] [get_full_name $pin] [get_property $pin arrival_max_rise]]
  }}
}}
exit
"""

FIELDS = ["corner", "role", "clock", "kind", "pin", "arrival_ns"]


def measure(corner, role, libs, args):
    script = STA_SCRIPT.format(libs=" ".join(libs), netlist=args.netlist, top=args.top,
                               spef=args.spef, sdc=os.path.abspath(args.sdc))
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        path = handle.name
    try:
        run = subprocess.run([args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), path],
                             capture_output=True, text=True, timeout=args.timeout)
    finally:
        os.unlink(path)
    rows = []
    for line in run.stdout.splitlines():
        if not line.startswith("SINK\t"):
            continue
        _, clock, kind, pin, arrival = line.split("\t")
        try:
            value = float(arrival)
        except ValueError:
            sys.exit(f"FAIL {corner}: no clock arrival at {pin} ({arrival})")
        rows.append({"corner": corner, "role": role, "clock": clock, "kind": kind, "pin": pin,
                     "arrival_ns": value})
    if run.returncode != 0 or not rows:
        sys.stderr.write(run.stdout[-3000:] + run.stderr[-3000:])
        sys.exit(f"FAIL {corner}: the timer ended with {run.returncode} and {len(rows)} clock pins")
    return rows


def judge(rows, max_insertion, max_skew):
    failures = 0
    groups = {}
    for row in rows:
        groups.setdefault((row["corner"], row["role"], row["clock"]), []).append(row)
    print(f"{'corner':<14} {'clock':<10} {'registers':>9} {'memories':>8} {'earliest':>9} "
          f"{'latest':>9} {'skew':>7}  latest pin")
    for (corner, role, clock), group in sorted(groups.items()):
        early = min(group, key=lambda row: row["arrival_ns"])
        late = max(group, key=lambda row: row["arrival_ns"])
        skew = late["arrival_ns"] - early["arrival_ns"]
        registers = sum(row["kind"] == "register" for row in group)
        memories = len(group) - registers
        print(f"{corner:<14} {clock:<10} {registers:>9} {memories:>8} {early['arrival_ns']:>9.3f} "
              f"{late['arrival_ns']:>9.3f} {skew:>7.3f}  {late['pin']}")
        if role == "slow" and late["arrival_ns"] > max_insertion:
            print(f"FAIL {corner} {clock}: insertion delay {late['arrival_ns']:.3f} ns at {late['pin']} "
                  f"is over {max_insertion:.3f} ns")
            failures += 1
        if skew > max_skew:
            print(f"FAIL {corner} {clock}: skew {skew:.3f} ns between {early['pin']} and {late['pin']} "
                  f"is over {max_skew:.3f} ns")
            failures += 1
    for role in ("slow", "fast"):
        if not any(row["role"] == role for row in rows):
            print(f"FAIL: no {role} corner in the report")
            failures += 1
    if not any(row["kind"] == "memory" for row in rows):
        print("FAIL: no memory clock pin in the report")
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew over register and memory clock pins")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--sdc")
    parser.add_argument("--top", default="ivtc")
    parser.add_argument("--corner", action="append", default=[], metavar="NAME:ROLE:LIB,LIB",
                        help="a corner, its role (slow or fast) and its Liberty files")
    parser.add_argument("--report", help="table of every clock pin, written after timing")
    parser.add_argument("--from-report", help="judge this table instead of timing the layout")
    parser.add_argument("--max-insertion", type=float, required=True, help="ns, at the slow corner")
    parser.add_argument("--max-skew", type=float, required=True, help="ns, at every corner")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    if args.from_report:
        with open(args.from_report) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        for row in rows:
            row["arrival_ns"] = float(row["arrival_ns"])
    else:
        if not (args.netlist and args.spef and args.sdc and args.corner):
            parser.error("timing needs --netlist, --spef, --sdc and --corner")
        for path in [args.netlist, args.spef, args.sdc]:
            if not os.path.isfile(path):
                sys.exit(f"FAIL: {path} is missing")
        rows = []
        for corner in args.corner:
            name, role, libs = corner.split(":", 2)
            if role not in ("slow", "fast"):
                parser.error(f"corner {name}: role must be slow or fast")
            rows += measure(name, role, libs.split(","), args)
        if args.report:
            with open(args.report, "w", newline="") as handle:
                writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
                writer.writeheader()
                writer.writerows(rows)

    failures = judge(rows, args.max_insertion, args.max_skew)
    if failures:
        print(f"CLOCKS FAIL: {failures} limit(s) broken")
        return 1
    print(f"CLOCKS PASS: insertion at most {args.max_insertion} ns at the slow corner, "
          f"skew at most {args.max_skew} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
