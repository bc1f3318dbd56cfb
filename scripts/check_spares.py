#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import BUFFER, CELL_LEF, CLOCK_GATE, INVERTER, ROW_HEIGHT, SCAN_FLOP, Netlist, read_def, read_lef
from verdict import Verdict, abort

CHAINS = 9
REACH = 150.0
SHARE = (2.0, 4.0)
NOT_LOGIC = re.compile(r"__(tapvpwrvgnd|decap|fill|diode)")
GROUP_CELLS = sorted(["conb", "inv", "mux2", "nand2", "nor2", "sdfrtp", "sdfrtp", "xor2"])


def clock_path(netlist, net):
    """Port and number of buffers, inverters and gates between it and a clock pin."""
    depth = 0
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return None, depth
        inst, _ = driver
        if inst == "PIN":
            return driver[1], depth
        master = netlist.master(inst)
        if CLOCK_GATE.search(master):
            net = netlist.pins_of[inst].get("CLK")
        elif BUFFER.search(master) or INVERTER.search(master):
            net = netlist.pins_of[inst].get("A")
        else:
            return None, depth
        depth += 1
        if net is None:
            return None, depth
    return None, depth


def through_repeaters(netlist, net, depth=16):
    """Nets reached from net through buffers and inverters, which repair puts on scan paths too."""
    found, frontier = [net], [net]
    for _ in range(depth):
        following = []
        for each in frontier:
            for inst, pin in netlist.loads[each]:
                if inst == "PIN" or pin != "A":
                    continue
                master = netlist.master(inst)
                output = "X" if BUFFER.search(master) else "Y" if INVERTER.search(master) else None
                if output and netlist.pins_of[inst].get(output):
                    following.append(netlist.pins_of[inst][output])
        found += following
        frontier = following
    return found


def chained_flops(netlist, flops, design):
    """Scan flops in each chain, traced from scan_in through the SCD pins."""
    chains = {}
    for index in range(CHAINS):
        start = design["pins"].get(f"scan_in[{index}]")
        if not start:
            continue
        members, net = [], start["net"]
        for _ in range(len(flops) + 1):
            nets = through_repeaters(netlist, net)
            following = [inst for each in nets for inst, pin in netlist.loads[each] if pin == "SCD" and inst in flops]
            if len(following) != 1:
                break
            members.append(following[0])
            net = netlist.pins_of[following[0]].get("Q")
            if net is None:
                break
        chains[index] = members
    return chains


def main():
    parser = argparse.ArgumentParser(description="Spare groups of a layout with its clock tree")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF after clock tree synthesis or final")
    parser.add_argument("--spares", required=True, help="spare-cell map (CSV) written by the flow")
    parser.add_argument("--lef-dir", required=True, help="folder of the memories' LEFs")
    parser.add_argument("--before-tree", action="store_true", help="a layout without its clock tree: leaves are not judged")
    parser.add_argument("--pending", help="pending list whose spares/ rows are open")
    args = parser.parse_args()

    prefix = "spares"
    for path in (args.def_file, args.spares, args.lef_dir, CELL_LEF):
        if not os.path.exists(path):
            abort(prefix, f"{path} is missing")
    masters = {}
    read_lef(CELL_LEF, masters)
    for name in os.listdir(args.lef_dir):
        if name.endswith(".lef"):
            read_lef(os.path.join(args.lef_dir, name), masters)
    design = read_def(args.def_file)
    components = design["components"]
    netlist = Netlist(design, masters)
    rows = list(csv.DictReader(open(args.spares)))
    verdict = Verdict(prefix, args.pending)

    # PRESENCE
    # Repair may size a spare that ends a scan chain, so only the function must match
    def kind(master):
        return re.sub(r"_\d+$", "", master)

    missing = [row["instance"] for row in rows if row["instance"] not in components]
    changed = [row["instance"] for row in rows
               if row["instance"] in components and kind(components[row["instance"]]["master"]) != kind(row["cell"])]
    verdict.check("present", not missing and not changed,
                  f"{len(rows) - len(missing) - len(changed)} of {len(rows)} spare cells as mapped"
                  + (f", {len(missing)} missing, first {missing[0]}" if missing else "")
                  + (f", {len(changed)} changed, first {changed[0]}" if changed else ""))
    rows = [row for row in rows if row["instance"] in components]

    groups = defaultdict(list)
    for row in rows:
        groups[row["group"]].append(row["instance"])
    kinds = {group: sorted(re.sub(r"_\d+$", "", components[name]["master"].split("__")[-1]) for name in members)
             for group, members in groups.items()}
    odd = sorted(group for group, cells in kinds.items() if cells != GROUP_CELLS)
    verdict.check("groups", groups and not odd, f"{len(groups)} groups of a tie, NAND2, NOR2, INV, MUX2, XOR2 and two scan flops"
                  + (f", {len(odd)} others, first {odd[0]} with {kinds[odd[0]]}" if odd else ""))

    # AREA AND REACH
    def centre(name):
        component = components[name]
        master = masters[component["master"]]
        return component["at"][0] + master["width"] / 2, component["at"][1] + master["height"] / 2

    spare_names = {row["instance"] for row in rows}
    logic = [name for name, component in components.items()
             if masters.get(component["master"], {}).get("class") == "CORE"
             and not NOT_LOGIC.search(component["master"]) and name not in spare_names]
    spare_area = sum(masters[components[name]["master"]]["width"] * ROW_HEIGHT for name in spare_names)
    logic_area = sum(masters[components[name]["master"]]["width"] * ROW_HEIGHT for name in logic)
    share = 100 * spare_area / logic_area if logic_area else 0.0
    verdict.check("area", SHARE[0] <= share <= SHARE[1],
                  f"{spare_area:.0f} um2 of spares, {share:.2f} % of {logic_area:.0f} um2 of logic, about 3 % wanted")

    centres = [tuple(sum(value) / len(members) for value in zip(*(centre(name) for name in members)))
               for members in groups.values()]
    far = []
    for name in logic:
        x, y = centre(name)
        if not centres or min(math.hypot(x - cx, y - cy) for cx, cy in centres) > REACH:
            far.append(name)
    verdict.check("reach", not far, f"{len(logic) - len(far)} of {len(logic)} logic cells within {REACH:g} um of a group"
                  + (f", first beyond {far[0]}" if far else ""))

    # CLOCKS AND CHAINS
    flops = {name for name, component in components.items() if SCAN_FLOP.search(component["master"])}
    spare_flops = sorted(name for name in spare_names if name in flops)
    paths = {flop: clock_path(netlist, netlist.pins_of[flop].get("CLK")) for flop in flops}
    clocks = Counter(paths[flop][0] for flop in spare_flops)
    verdict.check("clocks", clocks.get("core_clk", 0) > 0 and clocks.get("ring_clk", 0) > 0
                  and set(clocks) <= {"core_clk", "ring_clk"},
                  ", ".join(f"{count} spare flops on {clock}" for clock, count in sorted(clocks.items(), key=str)))

    chains = chained_flops(netlist, flops, design)
    member_of = {flop: index for index, members in chains.items() for flop in members}
    loose = [flop for flop in spare_flops if flop not in member_of]
    wrong_chain = [flop for flop in spare_flops if flop in member_of
                   and (member_of[flop] == CHAINS - 1) != (paths[flop][0] == "ring_clk")]
    verdict.check("chains", not loose and not wrong_chain,
                  f"{len(spare_flops) - len(loose)} of {len(spare_flops)} spare flops in chains"
                  + (f", first outside {loose[0]}" if loose else "")
                  + (f", {len(wrong_chain)} in a chain of the other clock, first {wrong_chain[0]}" if wrong_chain else ""))

    # A leaf is a clock net that a tree buffer or inverter drives. The depths of the ordinary
    # flops are printed beside the spares' for comparison.
    depths = defaultdict(Counter)
    for flop in flops - set(spare_flops):
        clock, depth = paths[flop]
        depths[clock][depth] += 1
    for clock in ("core_clk", "ring_clk"):
        if args.before_tree:
            print(f"SKIP {prefix}/leaves/{clock}: the layout has no clock tree yet")
            continue
        ordinary = depths.get(clock, Counter())
        if not ordinary or max(ordinary) < 2:
            verdict.check(f"leaves/{clock}", False, "no clock tree: the flops of this clock have no buffers before them")
            continue
        mine = [flop for flop in spare_flops if paths[flop][0] == clock]
        off_tree = []
        for flop in mine:
            driver = netlist.driver.get(netlist.pins_of[flop].get("CLK"))
            master = netlist.master(driver[0]) if driver and driver[0] != "PIN" else ""
            if paths[flop][1] < 2 or not (BUFFER.search(master) or INVERTER.search(master)):
                off_tree.append(flop)
        spread = Counter(paths[flop][1] for flop in mine)
        verdict.check(f"leaves/{clock}", mine and not off_tree,
                      f"{len(mine) - len(off_tree)} of {len(mine)} spare flops on tree leaves, at depths {dict(sorted(spread.items()))}, "
                      f"ordinary flops at {dict(sorted(ordinary.items()))}" + (f", first off the tree {off_tree[0]}" if off_tree else ""))
    return verdict.finish()


if __name__ == "__main__":
    sys.exit(main())
