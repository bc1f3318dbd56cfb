#!/usr/bin/env python3
import argparse
import os
import re
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<word>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+)
  | (?P<other>.)
""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire"}
CLOCK_GATE = re.compile(r"__(s?dlclkp)_\d+$")
BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate\w+|clkdlybuf\w+|dlymetal\w+)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
TIE = re.compile(r"__conb_\d+$")
# The clock step names a copy after the gate it copies, with _cN for a copy over a cluster and
# _sN for a twin split off at a stage budget, so a copy of a copy carries both
COPY_SUFFIX = re.compile(r"_[cs]\d+$")


class Failure(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


# NETLIST
def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Failure(f"{path}: {error.strerror}")
    tokens = [(match.lastgroup, match.group(), match.start()) for match in TOKEN.finditer(text)]
    statements, current = [], []
    for token in tokens:
        if token[0] in ("space", "comment") and not current:
            continue
        current.append(token)
        if token[1] in (";", "endmodule"):
            statements.append(current)
            current = []
    if any(kind not in ("space", "comment") for kind, _, _ in current):
        raise Failure(f"{path}: text after the last statement")

    instances = {}
    modules = 0
    for statement in statements:
        words = [(kind, text) for kind, text, _ in statement if kind not in ("space", "comment")]
        first = words[0][1]
        if first == "module":
            modules += 1
        elif first in DECLARATIONS or first in ("assign", "endmodule"):
            pass
        elif len(words) > 3 and words[0][0] == "word" and words[1][0] in ("word", "escaped") and words[2][1] == "(":
            instance = Instance(first, words[1][1], read_pins(words[3:-2], path, words[1][1]),
                                (statement[0][2], statement[-1][2] + 1))
            if instance.name in instances:
                raise Failure(f"{path}: instance {instance.name} is declared twice")
            instances[instance.name] = instance
        else:
            raise Failure(f"{path}: statement not understood: {' '.join(text for _, text in words)[:120]}")
    if modules != 1:
        raise Failure(f"{path}: {modules} modules, where one flat module is expected")
    return text, instances


def read_pins(words, path, name):
    pins = {}
    at = 0
    while at < len(words):
        if words[at][1] == ",":
            at += 1
            continue
        if words[at][1] != "." or at + 2 >= len(words) or words[at + 2][1] != "(":
            raise Failure(f"{path}: instance {name} has a connection that is not by name")
        pin = words[at + 1][1]
        depth, end = 0, at + 2
        for end in range(at + 2, len(words)):
            depth += {"(": 1, ")": -1}.get(words[end][1], 0)
            if depth == 0:
                break
        net = "".join(text if kind != "escaped" else text + " " for kind, text in words[at + 3:end]).strip()
        pins[pin] = net
        at = end + 1
    return pins


# SOURCES
def sources(instances):
    """Each net driven through a buffer or an inverter, with the net before it and whether it
    inverts. A tie's outputs become the constants 0 and 1."""
    behind = {}
    for instance in instances.values():
        pins = instance.pins
        if BUFFER.search(instance.cell) and pins.get("X") and pins.get("A"):
            behind[pins["X"]] = (pins["A"], False)
        elif INVERTER.search(instance.cell) and pins.get("Y") and pins.get("A"):
            behind[pins["Y"]] = (pins["A"], True)
        elif TIE.search(instance.cell):
            for pin, value in (("HI", "1"), ("LO", "0")):
                if pins.get(pin):
                    behind[pins[pin]] = (f"constant {value}", False)

    def source(net):
        inverted = False
        seen = set()
        while net in behind:
            if net in seen:
                raise Failure(f"net {net} is in a loop of buffers and inverters")
            seen.add(net)
            net, flip = behind[net]
            inverted ^= flip
        return net, inverted

    return source


def original_of(name, gates):
    """The gate named by the shortest prefix that leaves only copy suffixes behind, or None."""
    found = None
    prefix = name
    while COPY_SUFFIX.search(prefix):
        prefix = COPY_SUFFIX.sub("", prefix)
        if prefix in gates:
            found = prefix
    return found


def describe(net, inverted):
    return f"{'inverted ' if inverted else ''}{net}"


# CHECK AND MERGE
def check(instances):
    gates = {name: instance for name, instance in instances.items() if CLOCK_GATE.search(instance.cell)}
    if not gates:
        raise Failure("the netlist holds no clock gate")
    source = sources(instances)
    copies, failures = {}, []
    for name, gate in gates.items():
        original = original_of(name, gates)
        if original is None:
            continue
        first = gates[original]
        faults = []
        if CLOCK_GATE.search(gate.cell).group(1) != CLOCK_GATE.search(first.cell).group(1):
            faults.append(f"cell {gate.cell} against {first.cell}")
        if set(gate.pins) != set(first.pins):
            faults.append(f"pins {' '.join(sorted(gate.pins))} against {' '.join(sorted(first.pins))}")
        for pin in sorted((set(first.pins) & set(gate.pins)) - {"GCLK"}):
            mine, theirs = source(gate.pins[pin]), source(first.pins[pin])
            if mine != theirs:
                faults.append(f"{pin} from {describe(*mine)} against {describe(*theirs)}")
        if not gate.pins.get("GCLK") or not first.pins.get("GCLK"):
            faults.append("no net on GCLK")
        elif gate.pins["GCLK"] == first.pins["GCLK"]:
            faults.append("GCLK on its gate's own output")
        if faults:
            failures.append((name, original, faults))
        else:
            copies[name] = original
    return gates, copies, failures


def spelled(net):
    """An escaped name ends at a space, so one follows it before the closing parenthesis."""
    return net + " " if net.startswith("\\") else net


def merge(text, instances, copies, buffer):
    pieces, at = [], 0
    for name in sorted(copies, key=lambda copy: instances[copy].span[0]):
        start, end = instances[name].span
        pieces.append(text[at:start])
        gated, output = (spelled(instances[gate].pins["GCLK"]) for gate in (copies[name], name))
        pieces.append(f"{buffer} {name} (.A({gated}), .X({output}));")
        at = end
    pieces.append(text[at:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", help="the netlist with every copy replaced by a buffer from its gate's output")
    parser.add_argument("--buffer", default="sky130_fd_sc_hd__clkbuf_1")
    arguments = parser.parse_args()
    try:
        text, instances = read_netlist(arguments.netlist)
        gates, copies, failures = check(instances)
    except Failure as failure:
        print(f"FAIL netlist: {failure}")
        return 1

    for name, original, faults in failures:
        print(f"FAIL {name}: copy of {original}: {'; '.join(faults)}")
    originals = len(gates) - len(copies) - len(failures)
    print(f"{len(gates)} clock gates: {originals} originals and {len(copies) + len(failures)} copies of "
          f"{len(set(copies.values()) | {original for _, original, _ in failures})} of them, "
          f"of which {len(copies)} match their gate and {len(failures)} do not")
    if failures:
        return 1
    if not copies:
        print("FAIL copies: no gate copies, so the netlist is not one after the clock tree")
        return 1
    if arguments.out:
        with open(arguments.out + ".part", "w") as target:
            target.write(merge(text, instances, copies, arguments.buffer))
        os.replace(arguments.out + ".part", arguments.out)
    print("PASS copies: every copy takes its gate's enable, test enable and clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
