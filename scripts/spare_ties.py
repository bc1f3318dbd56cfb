#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

from gate_copies import BUFFER, INVERTER, Failure, read_netlist, sources, spelled

SPARE = re.compile(r"^spare_g\d+_")
FLOP = re.compile(r"__s?e?df[a-z]+_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}
ASSIGN = re.compile(r"\bassign\s+(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*=\s*(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*;")
TIE = "sky130_fd_sc_hd__conb_1"
SCAN_PORT = "scan_out"


# NETLIST
def assigns(text):
    """Each net that an assign copies, with the nets it is copied to"""
    copies = defaultdict(list)
    statements = re.findall(r"\bassign\b[^;]*;", text)
    for statement in statements:
        found = ASSIGN.fullmatch(statement.strip())
        if not found:
            raise Failure(f"assign not understood: {statement[:120]}")
        target, source = (re.sub(r"\s+(?=\[)", "", name).strip() for name in found.groups())
        copies[source].append(target)
    return copies


def pin_nets(net):
    """The nets of a pin's connection, which may be a concatenation"""
    return [part.strip() for part in net.strip("{} ").split(",") if part.strip()]


def readers(instances):
    loads = defaultdict(list)
    for instance in instances.values():
        for pin, net in instance.pins.items():
            if pin not in OUTPUTS:
                for part in pin_nets(net):
                    loads[part].append((instance, pin))
    return loads


def reached(net, loads, copies):
    """The pins and ports that a net reaches through buffers, inverters and assigns"""
    found = []
    pending, seen = [net], set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for target in copies.get(net, []):
            found.append(("port" if target.split("[")[0] == SCAN_PORT else "assign", target))
            pending.append(target)
        for instance, pin in loads.get(net, []):
            if BUFFER.search(instance.cell) or INVERTER.search(instance.cell):
                pending.append(instance.pins.get("X") or instance.pins.get("Y"))
            else:
                found.append((instance, pin))
    return found


def read_taken(paths):
    taken = {}
    for path in paths:
        try:
            with open(path, newline="") as source:
                for row in csv.DictReader(source):
                    taken[row["instance"]] = row
        except (OSError, KeyError) as error:
            raise Failure(f"{path}: {error}")
    return taken


def where(reader, pin):
    if reader == "assign":
        return f"net {pin} through an assign"
    return f"{pin} of {reader.name} ({reader.cell})"


def describe(net, inverted):
    return f"{'inverted ' if inverted else ''}{net}"


# CHECK AND TIE
def check(instances, copies, taken):
    """The spare flops that no stage took, each checked to reach scan inputs alone, and the faults"""
    loads = readers(instances)
    source = sources(instances)
    flops = {name: one for name, one in instances.items() if SPARE.match(name.lstrip("\\")) and FLOP.search(one.cell)}
    unused, kept, failures = [], [], []
    for name in sorted(flops):
        flop = flops[name]
        outputs = [net for pin, net in flop.pins.items() if pin in ("Q", "Q_N") and net]
        ends = [end for net in outputs for end in reached(net, loads, copies) if end[0] is not flop]
        logic = [end for end in ends if end[0] != "port" and end[1] != "SCD"]
        faults = []
        if name in taken:
            if not logic:
                faults.append("taken by the respin, yet it reaches no pin but scan inputs")
        elif logic:
            faults.extend(f"reaches {where(reader, pin)}, yet no stage took it" for reader, pin in logic[:3])
        else:
            for reader, pin in ends:
                if reader == "port" or reader == "assign":
                    continue
                if not reader.pins.get("SCE"):
                    faults.append(f"reaches SCD of {reader.name}, which has no SCE")
                    continue
                enable = source(reader.pins["SCE"])
                if enable != ("scan_en", False):
                    faults.append(f"reaches SCD of {reader.name}, whose SCE is from {describe(*enable)}")
        if faults:
            failures.append((name, faults))
        elif name in taken:
            kept.append(name)
        else:
            unused.append(name)
    missing = sorted(name for name, row in taken.items() if FLOP.search(row.get("cell", "")) and name not in flops)
    failures.extend((name, ["taken by the respin, yet not a spare flop of the netlist"]) for name in missing)
    return flops, unused, kept, failures


def tie(text, instances, unused):
    pieces, at = [], 0
    for name in sorted(unused, key=lambda spare: instances[spare].span[0]):
        start, end = instances[name].span
        pins = instances[name].pins
        ties = [f".LO({spelled(pins['Q'])})"] if pins.get("Q") else []
        ties += [f".HI({spelled(pins['Q_N'])})"] if pins.get("Q_N") else []
        pieces.append(text[at:start])
        pieces.append(f"{TIE} {name} ({', '.join(ties)});")
        at = end
    pieces.append(text[at:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--taken", action="append", default=[], help="spares_taken.csv of a respin stage")
    parser.add_argument("--out", help="the netlist with every unused spare flop replaced by a tie cell")
    arguments = parser.parse_args()
    try:
        text, instances = read_netlist(arguments.netlist)
        copies = assigns(text)
        taken = read_taken(arguments.taken)
        flops, unused, kept, failures = check(instances, copies, taken)
    except Failure as failure:
        print(f"FAIL netlist: {failure}")
        return 1

    for name, faults in failures:
        print(f"FAIL {name}: {'; '.join(faults)}")
    print(f"{len(flops)} spare flops: {len(kept)} taken by the respin, {len(unused)} unused that reach only "
          f"scan inputs, {len(failures)} failed")
    if failures:
        return 1
    if not unused:
        print("FAIL spares: no unused spare flop, so the netlist is not one of the respin")
        return 1
    if arguments.out:
        with open(arguments.out + ".part", "w") as target:
            target.write(tie(text, instances, unused))
        os.replace(arguments.out + ".part", arguments.out)
    print("PASS spares: every unused spare flop reaches only scan inputs enabled by scan_en")
    return 0


if __name__ == "__main__":
    sys.exit(main())
