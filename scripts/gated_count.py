#!/usr/bin/env python3
"""Counts the registers of a netlist behind clock gates, by clock and by group.

Each flip-flop's clock pin is traced back through buffers and inverters to a port; a register is
behind a gate when a clock gate (sdlclkp) stands on that path. Groups are those of the gating
table (scripts/gating_table.py). Spare flops (spare_*) are counted apart. With --least, the run
fails when fewer than that share of the functional core_clk registers are behind a gate."""
import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gating_table import Failure, group_of, read_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--least", type=float, help="least share (%%) of functional core_clk registers behind a gate")
    args = parser.parse_args()
    try:
        inputs, instances = read_netlist(args.netlist)
    except Failure as failure:
        sys.exit(f"gated-count: {failure}")
    drivers = {}
    for name, (cell, pins) in instances.items():
        if "__sdlclkp_" in cell:
            drivers[pins.get("GCLK", "")] = ("gate", name, pins.get("CLK", ""))
        elif "__dlclkp_" in cell:
            sys.exit(f"gated-count: {name} is a clock gate without a test enable ({cell})")
        elif any(kind in cell for kind in ("__buf_", "__clkbuf_", "__inv_", "__clkinv_")):
            output = pins.get("X") or pins.get("Y")
            drivers[output] = ("repeater", name, pins.get("A", ""))

    def trace(net):
        gates = []
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            kind, name, source = drivers[net]
            if kind == "gate":
                gates.append(name)
            net = source
        return net, gates

    counts = collections.defaultdict(lambda: [0, 0, set()])
    unknown = []
    for name, (cell, pins) in instances.items():
        if "__df" not in cell and "__sdf" not in cell and "__edf" not in cell and "__sedf" not in cell:
            continue
        clock = pins.get("CLK")
        root, gates = trace(clock)
        if root not in inputs:
            unknown.append(f"{name} ({root})")
            continue
        group = group_of(name.replace("\\", ""))
        entry = counts[(root, group)]
        entry[0] += 1
        if gates:
            entry[1] += 1
            entry[2].add(gates[0])
    if unknown:
        sys.exit(f"gated-count: clocks not traced to a port: {', '.join(unknown[:5])}")
    print(f"{'Clock':9} {'Group':24} {'Registers':>9} {'Gated':>6} {'Gates':>6}")
    # A gate whose registers fall in several groups counts once in the totals
    totals = collections.defaultdict(lambda: [0, 0, set()])
    for (root, group), (registers, gated, gates) in sorted(counts.items()):
        print(f"{root:9} {group:24} {registers:9d} {gated:6d} {len(gates):6d}")
        key = (root, group == "spare flops")
        totals[key][0] += registers
        totals[key][1] += gated
        totals[key][2] |= gates
    for (root, spare), (registers, gated, gates) in sorted(totals.items()):
        label = "spare flops" if spare else "functional"
        share = 100.0 * gated / registers if registers else 0.0
        print(f"TOTAL {root} {label}: {gated} of {registers} registers behind {len(gates)} gates ({share:.1f} %)")
    core = totals.get(("core_clk", False))
    if args.least is not None:
        if not core:
            sys.exit("gated-count: no functional core_clk register found")
        share = 100.0 * core[1] / core[0]
        if share < args.least:
            sys.exit(f"gated-count: FAIL {share:.1f} % of functional core_clk registers behind a gate, under {args.least} %")
        print(f"gated-count: PASS {share:.1f} % of functional core_clk registers behind a gate, at least {args.least} %")


if __name__ == "__main__":
    main()
