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

# Clock gates' enables: setup slack at the latch and the enable's arrival against the gate's clock
foreach pin [get_pins -hierarchical */GATE] {{
  set inst [get_cells -of_objects $pin]
  if {{![string match *dlclkp* [get_full_name [get_lib_cells -of_objects $inst]]]}} {{
    continue
  }}
  set name [get_full_name $inst]
  puts [format "GATE\t%s\t%s\t%s\t%s" $name [get_property $pin slack_max] [get_property $pin arrival_max_rise] \
    [get_property [get_pins $name/CLK] arrival_max_rise]]
}}

# The core clock's tree: for each of its registers and memory pins, the arrival at the output of
# every tree cell on its path, from the pin back to the clock's port
proc driver_of {{pin}} {{
  foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {{
    if {{[get_property $other direction] == "output"}} {{
      return $other
    }}
  }}
  return {{}}
}}
set core [get_clocks -quiet {tree_clock}]
if {{$core != {{}}}} {{
  foreach root_input [get_pins -quiet clock_root*/A] {{
    puts [format "ROOT\t%s\t%s" [get_full_name [get_cells -of_objects $root_input]] [get_property $root_input arrival_max_rise]]
  }}
  set sinks [all_registers -rise_clock $core -edge_triggered -clock_pins]
  foreach pin [get_pins -hierarchical */clk*] {{
    if {{[string match *sky130_sram_* [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]]
        && [lsearch -exact [get_property $pin clocks] $core] >= 0}} {{
      lappend sinks $pin
    }}
  }}
  foreach pin $sinks {{
    set cell [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
    if {{[string match *dlclkp* $cell]}} {{
      continue
    }}
    set chain {{}}
    set here $pin
    while {{[set driver [driver_of $here]] != {{}}}} {{
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      lappend chain "$name=[get_property $driver arrival_max_rise]"
      set input [get_pins -quiet "[get_full_name $inst]/A"]
      if {{$input == {{}}}} {{
        set input [get_pins -quiet "[get_full_name $inst]/CLK"]
      }}
      if {{$input == {{}}}} {{
        break
      }}
      set here $input
    }}
    puts [format "PATH\t%s\t%s\t%s" [get_full_name $pin] [get_property $pin arrival_max_rise] [join $chain ";"]]
  }}
}}
exit
"""

FIELDS = ["corner", "role", "clock", "kind", "pin", "arrival_ns"]
LEVEL_FIELDS = ["corner", "role", "pin", "level", "cell", "delay_ns"]

# TREE LEVELS
# A stage ends at the output of a tree cell and counts from the output of the cell before it, so
# it holds the wire into the cell; the pin's stage ends at the root's input, and the last at the
# register. The pads on a path, each with the wire into it, make one stage of their own. Cells
# are told by their names; a clock gate on the trunk stands for a spine driver, one below a spine
# driver for a column driver, one below a column driver for a tap, and any other clock gate or
# memory gate is a leaf.
LEVELS = ["pin", "root", "spine", "column", "tap", "leaf", "pad", "wire"]


def level_of(cell):
    for prefix, level in (("clock_root", "root"), ("clock_spine_", "spine"), ("clock_column_", "column"),
                          ("clock_tap_", "tap"), ("clock_leaf_", "leaf")):
        if cell.startswith(prefix):
            return level
    if cell.startswith("clock_pad_"):
        return "pad"
    return "leaf"


def stages(corner, role, pin, arrival, root_inputs, chain):
    """Stage delays along one path; the pads on it add up to a stage of their own."""
    cells = list(reversed(chain))
    if not cells or cells[0][0] not in root_inputs:
        return None
    root_input = root_inputs[cells[0][0]]
    rows = [{"corner": corner, "role": role, "pin": pin, "level": "pin", "cell": cells[0][0],
             "delay_ns": root_input}]
    before = root_input
    pads = 0.0
    parent = None
    above = None
    pad_cell = ""
    for cell, out in cells:
        level = level_of(cell)
        # A gate on the trunk stands where a spine driver does, one below a spine driver where
        # a column driver does, and one below a column driver where a tap does
        if parent in root_inputs and not cell.startswith("clock_"):
            level = "spine"
        elif above == "column" and not cell.startswith("clock_"):
            level = "tap"
        elif above == "spine" and not cell.startswith("clock_"):
            level = "column"
        parent = cell
        if level != "pad":
            above = level
        if cell in root_inputs:
            rows.append({"corner": corner, "role": role, "pin": pin, "level": "root", "cell": cell,
                         "delay_ns": out - root_input})
        elif level == "pad":
            pads += out - before
            pad_cell = cell
        else:
            rows.append({"corner": corner, "role": role, "pin": pin, "level": level, "cell": cell,
                         "delay_ns": out - before})
        before = out
    rows.append({"corner": corner, "role": role, "pin": pin, "level": "pad",
                 "cell": pad_cell if pads else "", "delay_ns": pads})
    rows.append({"corner": corner, "role": role, "pin": pin, "level": "wire", "cell": pin,
                 "delay_ns": arrival - before})
    return rows


def measure(corner, role, libs, args):
    script = STA_SCRIPT.format(libs=" ".join(libs), netlist=args.netlist, top=args.top,
                               spef=args.spef, sdc=os.path.abspath(args.sdc), tree_clock=args.tree_clock)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        path = handle.name
    try:
        run = subprocess.run([args.sta, "-no_init", "-no_splash", "-threads", str(args.threads), path],
                             capture_output=True, text=True, timeout=args.timeout)
    finally:
        os.unlink(path)
    rows = []
    levels = []
    root_inputs = {}
    gates = []
    for line in run.stdout.splitlines():
        if line.startswith("ROOT\t"):
            _, cell, value = line.split("\t")
            root_inputs[cell] = float(value)
            continue
        if line.startswith("PATH\t"):
            _, pin, arrival, chain = line.split("\t")
            cells = []
            for part in chain.split(";") if chain else []:
                cell, value = part.rsplit("=", 1)
                cells.append((cell, float(value)))
            path = stages(corner, role, pin, float(arrival), root_inputs, cells)
            if path is None:
                sys.exit(f"FAIL {corner}: the path to {pin} does not start at the tree's root")
            levels += path
            continue
        if line.startswith("GATE\t"):
            _, gate, slack, enable, clock = line.split("\t")
            try:
                gates.append({"corner": corner, "gate": gate, "slack_ns": float(slack),
                              "after_clock_ns": float(enable) - float(clock)})
            except ValueError:
                sys.exit(f"FAIL {corner}: no enable timing at {gate} ({slack}, {enable}, {clock})")
            continue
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
    return rows, levels, gates


# GATE ENABLES
# Printed for the record only; sign-off's slack judges them. Bank gates and their copies apart
# from the other gates, since their enables reach the most copies.
ENABLE_FIELDS = ["corner", "gate", "slack_ns", "after_clock_ns"]


def report_enables(enables):
    print(f"{'corner':14s} {'gates':14s} {'count':>6s} {'worst slack':>12s} {'latest after clock':>19s}  worst at")
    for corner in sorted({row["corner"] for row in enables}):
        for group in ("bank", "other"):
            chosen = [row for row in enables if row["corner"] == corner
                      and row["gate"].startswith("u_dec.g_bank") == (group == "bank")]
            if not chosen:
                continue
            worst = min(chosen, key=lambda row: row["slack_ns"])
            latest = max(row["after_clock_ns"] for row in chosen)
            print(f"{corner:14s} {group:14s} {len(chosen):6d} {worst['slack_ns']:12.3f} {latest:19.3f}  {worst['gate']}")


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


def judge_levels(levels, budget):
    """Each stage's longest delay at the slow corner against its budget, and the range at each corner."""
    failures = 0
    print(f"{'corner':<14} {'stage':<8} {'paths':>6} {'shortest':>9} {'longest':>9} {'budget':>7}  longest at")
    groups = {}
    for row in levels:
        groups.setdefault((row["corner"], row["role"], row["level"]), []).append(row)
    corners = sorted({(row["corner"], row["role"]) for row in levels})
    for corner, role in corners:
        for level in LEVELS:
            group = groups.get((corner, role, level), [])
            if not group:
                print(f"FAIL {corner}: no path has a {level} stage")
                failures += 1
                continue
            short = min(group, key=lambda row: row["delay_ns"])
            long = max(group, key=lambda row: row["delay_ns"])
            limit = budget.get(level) if role == "slow" else None
            shown = f"{limit:>7.3f}" if limit is not None else f"{'':>7}"
            print(f"{corner:<14} {level:<8} {len(group):>6} {short['delay_ns']:>9.3f} {long['delay_ns']:>9.3f} "
                  f"{shown}  {long['cell']}")
            if limit is not None and long["delay_ns"] > limit:
                print(f"FAIL {corner} {level}: {long['delay_ns']:.3f} ns at {long['cell']} on the way to "
                      f"{long['pin']} is over its budget of {limit:.3f} ns")
                failures += 1
    if not any(role == "slow" for _, role in corners):
        print("FAIL: no slow corner in the stage table")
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
    parser.add_argument("--tree-clock", default="core_clk", help="the clock whose tree is built by stages")
    parser.add_argument("--budget", help="stage budgets at the slow corner in ns, as pin=0.3,root=0.6,...")
    parser.add_argument("--levels", help="table of every stage on every path, written after timing")
    parser.add_argument("--from-levels", help="judge this stage table instead of timing the layout")
    parser.add_argument("--enables", help="table of every clock gate's enable timing, written after timing")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    budget = {}
    if args.budget:
        for item in args.budget.split(","):
            level, value = item.split("=")
            if level not in LEVELS:
                parser.error(f"--budget: unknown stage {level}")
            budget[level] = float(value)
        missing = [level for level in LEVELS if level not in budget]
        if missing:
            parser.error(f"--budget: no budget for {', '.join(missing)}")
    levels = []
    if args.from_report:
        with open(args.from_report) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        for row in rows:
            row["arrival_ns"] = float(row["arrival_ns"])
        if args.from_levels:
            with open(args.from_levels) as handle:
                levels = list(csv.DictReader(handle, delimiter="\t"))
            for row in levels:
                row["delay_ns"] = float(row["delay_ns"])
    else:
        if not (args.netlist and args.spef and args.sdc and args.corner):
            parser.error("timing needs --netlist, --spef, --sdc and --corner")
        for path in [args.netlist, args.spef, args.sdc]:
            if not os.path.isfile(path):
                sys.exit(f"FAIL: {path} is missing")
        rows = []
        enables = []
        for corner in args.corner:
            name, role, libs = corner.split(":", 2)
            if role not in ("slow", "fast"):
                parser.error(f"corner {name}: role must be slow or fast")
            corner_rows, corner_levels, corner_gates = measure(name, role, libs.split(","), args)
            rows += corner_rows
            levels += corner_levels
            enables += corner_gates
        if args.levels:
            with open(args.levels, "w", newline="") as handle:
                writer = csv.DictWriter(handle, LEVEL_FIELDS, delimiter="\t", lineterminator="\n")
                writer.writeheader()
                writer.writerows(levels)
        if args.report:
            with open(args.report, "w", newline="") as handle:
                writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
                writer.writeheader()
                writer.writerows(rows)

        report_enables(enables)
        if args.enables:
            with open(args.enables, "w", newline="") as handle:
                writer = csv.DictWriter(handle, ENABLE_FIELDS, delimiter="\t", lineterminator="\n")
                writer.writeheader()
                writer.writerows(enables)

    failures = judge(rows, args.max_insertion, args.max_skew)
    if budget:
        if not levels:
            print("FAIL: stage budgets given, but no stage table")
            failures += 1
        else:
            failures += judge_levels(levels, budget)
    if failures:
        print(f"CLOCKS FAIL: {failures} limit(s) broken")
        return 1
    print(f"CLOCKS PASS: insertion at most {args.max_insertion} ns at the slow corner, "
          f"skew at most {args.max_skew} ns" + (", every stage within its budget" if budget else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
