#!/usr/bin/env python3
"""Find the nets of the base netlist that the respin's layout stages cut into.

Each hook is given by a register whose D cone holds it and by the RTL expression that it
computes from named registers. A load enable of a register that became a plain flop behind a
clock gate is no longer in its D cone but on the gate's GATE pin, so a load enable is sought in
the cones of both. The cone is simulated on 64-bit random vectors with the cells' Liberty
functions, and the hook is the net whose value equals the expression, or its complement, on
every vector and whose driver takes no such net. A hook that is missing or found twice stops
the stage, so that a changed base layout is never cut blindly.
"""
import argparse
import random
import re
import sys

MASK = (1 << 64) - 1
VECTORS = 64


# NETLIST AND LIBERTY
def read_liberty(path):
    cells = {}
    cell = pin = None
    direction = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = cells.setdefault(match.group(1), {"functions": {}, "sequential": False})
            pin = None
            continue
        if cell is None:
            continue
        if re.match(r"\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", line):
            cell["sequential"] = True
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            direction = None
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
        if match:
            direction = match.group(1)
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and pin and direction == "output":
            cell["functions"][pin] = match.group(1)
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|^()]|[01]", text)
    out = []
    for index, token in enumerate(tokens):
        previous = tokens[index - 1] if index else None
        if previous is not None and (re.match(r"\w", previous) or previous == ")") \
                and (re.match(r"\w", token) or token in "(!"):
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "1":
            out.append("MASK")
        elif token == "0":
            out.append("0")
        elif re.match(r"[A-Za-z_]", token):
            out.append("v[%r]" % token)
        else:
            out.append(token)
    return eval("lambda v: (%s) & MASK" % " ".join(out), {"MASK": MASK})


def read_netlist(path):
    text = open(path).read()
    instances = {}
    drivers = {}
    for cell, name, body in re.findall(r"\n\s*(sky130_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        name = name.strip().lstrip("\\")
        instances[name] = (cell, pins)
    return instances


class Cone:
    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.functions = {}
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in cells.get(cell, {}).get("functions", {}) or (cell not in cells and pin in ("Q", "Q_N")):
                    self.driver[net] = (name, pin)
            if cell in cells:
                for pin in cells[cell]["functions"]:
                    if pin in pins:
                        self.driver[pins[pin]] = (name, pin)
        self.rng = random.Random(1)
        self.gate_outputs = None

    def register(self, rtl_name):
        found = [name for name in self.instances if name.startswith(rtl_name + "$")]
        if len(found) != 1:
            sys.exit(f"FAIL hooks: register {rtl_name} matches {len(found)} instances")
        return found[0]

    def q(self, rtl_name):
        return self.instances[self.register(rtl_name)][1]["Q"]

    def d(self, rtl_name):
        return self.instances[self.register(rtl_name)][1]["D"]

    def gate_enable(self, rtl_name):
        """The net on the GATE pin of the clock gate nearest the register's clock pin, found back
        through the tree's buffers and inverters, or None for a register on a free clock"""
        if self.gate_outputs is None:
            self.gate_outputs = {pins["GCLK"]: name for name, (cell, pins) in self.instances.items()
                                 if "GATE" in pins and "GCLK" in pins}
        net = self.instances[self.register(rtl_name)][1]["CLK"]
        while net not in self.gate_outputs:
            source = self.driver.get(net)
            if source is None:
                return None
            cell, pins = self.instances[source[0]]
            if not re.search(r"__(clk)?(buf|inv|dlybuf)\w*_\d+$", cell):
                sys.exit(f"FAIL hooks: the clock of {rtl_name} comes through {source[0]}, neither a buffer nor a clock gate")
            net = pins["A"]
        return self.instances[self.gate_outputs[net]][1]["GATE"]

    def load_roots(self, rtl_name):
        """Nets whose cones hold a register's load enable: its D input, and for a register behind
        a clock gate the gate's enable, where a plain flop's load enable stands"""
        enable = self.gate_enable(rtl_name)
        return [self.d(rtl_name)] + ([enable] if enable else [])

    def evaluate(self, root, fixed):
        values = dict(fixed)
        order = []
        stack = [root]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            source = self.driver.get(net)
            cell = self.cells.get(self.instances[source[0]][0]) if source else None
            if source is None or cell is None or cell["sequential"]:
                values[net] = self.rng.getrandbits(64)
                stack.pop()
                continue
            name, pin = source
            inputs = {p: n for p, n in self.instances[name][1].items() if p not in cell["functions"]}
            pending = [n for n in inputs.values() if n not in values]
            if pending:
                stack.extend(pending)
                continue
            key = (self.instances[name][0], pin)
            if key not in self.functions:
                self.functions[key] = compile_function(cell["functions"][pin])
            values[net] = self.functions[key]({p: values[n] for p, n in inputs.items()})
            order.append(net)
            stack.pop()
        return values, order


# VECTORS
def bus_words(cone, nets, vectors):
    words = {}
    for bit, net in enumerate(nets):
        word = 0
        for index, value in enumerate(vectors):
            word |= ((value >> bit) & 1) << index
        words[net] = word
    return words


def below(a, b):
    return ((a - b) & 0xFF) >> 7


def find(cone, name, roots, buses, function):
    """buses: {label: (nets, generator)}; function: per-vector expression of the bus values"""
    per_vector = [{label: generate(cone.rng) for label, (nets, generate) in buses.items()} for _ in range(VECTORS)]
    fixed = {}
    for label, (nets, generate) in buses.items():
        fixed.update(bus_words(cone, nets, [vector[label] for vector in per_vector]))
    target = 0
    for index, vector in enumerate(per_vector):
        target |= (function(vector) & 1) << index
    if target in (0, MASK):
        sys.exit(f"FAIL hooks: {name}: the vectors never change the expression")
    matches = {}
    for root in roots:
        values, order = cone.evaluate(root, fixed)
        for net in order:
            if values[net] == target:
                matches[net] = 0
            elif values[net] == target ^ MASK:
                matches[net] = 1
    generators = []
    for net, inverted in matches.items():
        cell_name, pin = cone.driver[net]
        cell = cone.cells[cone.instances[cell_name][0]]
        inputs = [n for p, n in cone.instances[cell_name][1].items() if p not in cell["functions"]]
        if not any(n in matches for n in inputs):
            generators.append((net, inverted))
    if len(generators) != 1:
        sys.exit(f"FAIL hooks: {name}: {len(generators)} nets compute it ({', '.join(n for n, _ in generators)})")
    net, inverted = generators[0]
    print(f"hook {name}: {net}{' inverted' if inverted else ''}, driven by {cone.driver[net][0]}")
    return net, inverted


def find_pair(cone, name, roots, beside, buses, function):
    """Two nets whose AND, each in either sense, computes the expression, taken from the inputs
    of the gates that also read the net 'beside' (a decode split over one AND-OR term)"""
    per_vector = [{label: generate(cone.rng) for label, (nets, generate) in buses.items()} for _ in range(VECTORS)]
    fixed = {}
    for label, (nets, generate) in buses.items():
        fixed.update(bus_words(cone, nets, [vector[label] for vector in per_vector]))
    target = 0
    for index, vector in enumerate(per_vector):
        target |= (function(vector) & 1) << index
    values = dict(fixed)
    for root in roots:
        more, order = cone.evaluate(root, values)
        values.update(more)
    candidates = set()
    for cell_name, (cell, pins) in cone.instances.items():
        if beside in pins.values():
            functions = cone.cells.get(cell, {}).get("functions", {})
            candidates.update(net for pin, net in pins.items() if pin not in functions and net != beside)
    candidates = sorted(net for net in candidates if net in values)
    found = []
    for i, first in enumerate(candidates):
        for second in candidates[i + 1:]:
            for sense_a in (0, 1):
                for sense_b in (0, 1):
                    a = values[first] ^ (MASK if sense_a else 0)
                    b = values[second] ^ (MASK if sense_b else 0)
                    if a & b == target:
                        found.append(((first, sense_a), (second, sense_b)))
    if target in (0, MASK) or len(found) != 1:
        sys.exit(f"FAIL hooks: {name}: {len(found)} pairs compute it")
    (first, sense_a), (second, sense_b) = found[0]
    print(f"hook {name}: {first}{' inverted' if sense_a else ''} and {second}{' inverted' if sense_b else ''}")
    return found[0]


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of hook nets")
    args = parser.parse_args()

    cone = Cone(read_netlist(args.netlist), read_liberty(args.liberty))
    hooks = {}

    def bus(rtl_name, width):
        return [cone.q(f"{rtl_name}[{bit}]") for bit in range(width)]

    def word(rtl_name, low, width):
        return [cone.q(f"{rtl_name}[{low + bit}]") for bit in range(width)]

    def byte(rng):
        return rng.getrandbits(8)


    # QUAD OF STATES 20 TO 23
    metrics = word("u_dec.new_metrics", 160, 32)

    def quad(v):
        m = [field(v["m"], 8 * s, 8) for s in range(4)]
        pair10 = m[1] if below(m[1], m[0]) else m[0]
        pair11 = m[3] if below(m[3], m[2]) else m[2]
        return below(pair11, pair10)

    hooks["quad_select"] = find(cone, "quad_select", [cone.d("u_dec.search_index[5][1]")],
                                {"m": (metrics, lambda rng: rng.getrandbits(32))}, quad)

    # EDIT FLAGS OF STATES 20 AND 21
    edit = bus("u_dec.read_edit", 8)
    for state, predecessor in ((20, 21), (21, 20)):
        old = word("u_dec.read_metrics", 8 * predecessor, 8)
        hooks[f"edit_{state}"] = find(cone, f"edit_{state}", [cone.d(f"u_dec.acs_edit_taken[{state}]")],
                                      {"e": (edit, byte), "o": (old, byte)},
                                      lambda v: below(v["e"], v["o"]))

    # TIE SELECT
    search = []
    for index in range(6):
        search += bus(f"u_dec.search_metric[{index}]", 8)
    hooks["tie_select"] = find_tie(cone, search, bus("u_dec.search_preferred_metric", 8))

    # RING WRITE ENABLE OF CONTROL AND THE SHADOW LOAD
    in_data = bus("u_ring.in_data", 32)
    in_valid = [cone.q("u_ring.in_valid")]
    pending = [cone.q("u_ring.pending")]

    def ring_word(rng):
        node = rng.choice((9, 9, 9, rng.getrandbits(5)))
        address = rng.choice((0, 1, 1, 1, 2, 0x0C, 0x10, 0x11, rng.getrandbits(8)))
        response = rng.getrandbits(1) & rng.getrandbits(1)
        write = rng.getrandbits(1)
        return (response << 31) | (write << 30) | (rng.getrandbits(1) << 29) \
            | (node << 24) | (address << 16) | rng.getrandbits(16)

    def decode(v):
        data = v["d"]
        addressed = v["valid"] and not (data >> 31) & 1 and field(data, 24, 5) == 9
        address = field(data, 16, 8)
        return addressed, (data >> 30) & 1, address

    def control_write(v):
        addressed, is_write, address = decode(v)
        config = 1 <= address <= 0x0C
        return int(bool(addressed and is_write and config and not v["pending"] and address == 1))

    ring_buses = {"d": (in_data, ring_word), "valid": (in_valid, lambda rng: rng.getrandbits(1) | rng.getrandbits(1)),
                  "pending": (pending, lambda rng: rng.getrandbits(1) & rng.getrandbits(1))}
    hooks["control_write"] = find(cone, "control_write", cone.load_roots("u_ring.film_enable"), ring_buses,
                                  control_write)

    # A read of a known register selects the read data into every answer bit; the address
    # decode of CONTROL feeds FILM_ENABLE's read term.
    def read_select(v):
        addressed, is_write, address = decode(v)
        known = 1 <= address <= 0x0C or 0x10 <= address <= 0x14 or address == 0
        return int(bool(addressed and not is_write and known))

    answers = [cone.d(f"u_ring.ring_out_data[{bit}]") for bit in range(16)]
    hooks["read_select"] = find(cone, "read_select", answers, ring_buses, read_select)
    pair = find_pair(cone, "control_address", answers, cone.q("u_ring.film_enable"), ring_buses,
                     lambda v: int(decode(v)[2] == 1))
    hooks["control_address_a"], hooks["control_address_b"] = pair

    load_buses = {
        "req": ([cone.q("u_ring.u_config_req_sync.q")], lambda rng: rng.getrandbits(1) | rng.getrandbits(1)),
        "ack": ([cone.q("u_ring.config_ack")], lambda rng: rng.getrandbits(1) & rng.getrandbits(1)),
        "running": ([cone.q("u_ring.u_ring_flag_sync.q")], lambda rng: rng.getrandbits(1) | rng.getrandbits(1)),
        "active": ([cone.q("u_det.field_active")], lambda rng: rng.getrandbits(1) & rng.getrandbits(1)),
    }
    hooks["shadow_load"] = find(cone, "shadow_load", cone.load_roots("u_ring.cfg_film_enable"), load_buses,
                                lambda v: int(v["req"] and not v["ack"] and v["running"] and not v["active"]))

    with open(args.out, "w") as out:
        out.write("# Written by flow/respin/find_hooks.py from the base netlist\n")
        for name, (net, inverted) in sorted(hooks.items()):
            out.write(f"set ::hook({name}) {{{net}}}\nset ::hook({name},inverted) {inverted}\n")


def find_tie(cone, search, preferred):
    """The tie select. Metrics are drawn from a few values, and the preferred metric mostly from
    the candidates, so that ties and matches occur."""
    rng = cone.rng
    vectors = []
    for _ in range(VECTORS):
        base = rng.getrandbits(8)
        metrics = [(base + rng.choice((0, 0, 1, 2, 5))) & 0xFF for _ in range(6)]
        pick = rng.choice(metrics + [rng.getrandbits(8)])
        vectors.append((metrics, pick))

    def tie(metrics, pick):
        found = 0
        for i in range(6):
            wins = all(below(metrics[i], metrics[j]) for j in range(i)) \
                and not any(below(metrics[j], metrics[i]) for j in range(i + 1, 6))
            if wins:
                found |= metrics[i]
        return int(pick == found)

    buses = {
        "m": (search, iter([sum(m << (8 * i) for i, m in enumerate(metrics)) for metrics, _ in vectors])),
        "p": (preferred, iter([pick for _, pick in vectors])),
    }
    packed = {label: (nets, (lambda values: lambda rng: next(values))(values)) for label, (nets, values) in buses.items()}
    return find(cone, "tie_select", [cone.d("u_dec.best_index[0][0]")], packed,
                lambda v: tie([field(v["m"], 8 * i, 8) for i in range(6)], v["p"]))


if __name__ == "__main__":
    main()
