#!/usr/bin/env python3
import argparse
import collections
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

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
ZERO = {"1'b0", "1'h0", "1'd0", "'b0", "0"}
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode|lpflow_decapkapwr)_")


class Statement:
    """The tokens of one statement, with its leading space and comments."""

    def __init__(self, tokens):
        self.tokens = tokens

    def words(self):
        return [text for kind, text in self.tokens if kind not in ("space", "comment")]

    def text(self):
        return "".join(text for _, text in self.tokens)

    def keyword(self):
        words = self.words()
        return words[0] if words else ""

    def is_instance(self):
        words = self.words()
        return len(words) > 3 and words[0] not in KEYWORDS and words[2] == "("

    def cell(self):
        return self.words()[0]

    def name(self):
        return self.words()[1]

    def pins(self):
        """{pin: (first token index, end token index, connection)} of the named connections."""
        found = {}
        at = 0
        while at < len(self.tokens):
            kind, text = self.tokens[at]
            if text == "." and at + 1 < len(self.tokens):
                pin = self.tokens[at + 1][1]
                opening = next(i for i in range(at + 2, len(self.tokens)) if self.tokens[i][1] == "(")
                depth, close = 0, opening
                for close in range(opening, len(self.tokens)):
                    depth += {"(": 1, ")": -1}.get(self.tokens[close][1], 0)
                    if depth == 0:
                        break
                inner = [t for k, t in self.tokens[opening + 1:close] if k not in ("space", "comment")]
                found[pin] = (opening + 1, close, net_name(inner))
                at = close
            at += 1
        return found

    def connect(self, pin, net):
        start, end, _ = self.pins()[pin]
        self.tokens[start:end] = [("word", net)]


def net_name(words):
    """One canonical spelling of a connection, such as '_12_', '\\a.b [3]' or 1'b0."""
    return " ".join(words).replace(" [", "[").replace("[ ", "[").replace(" ]", "]")


def parse(path):
    with open(path) as source:
        text = source.read()
    statements, current = [], []
    for match in TOKEN.finditer(text):
        kind, token = match.lastgroup, match.group()
        current.append((kind, token))
        if token == ";" or token == "endmodule":
            statements.append(Statement(current))
            current = []
    statements.append(Statement(current))
    if sum(one.keyword() == "module" for one in statements) != 1:
        sys.exit(f"{path}: expected one flat module")
    return statements


def write(path, statements):
    with open(path, "w") as target:
        target.write("".join(one.text() for one in statements))


def references(statements, skip=None):
    """How often each net is named outside declarations and the statement skipped."""
    counts = collections.Counter()
    for one in statements:
        if one is skip or one.keyword() in ("module", "input", "output", "inout", "wire"):
            continue
        if one.is_instance():
            counts.update(net for _, _, net in one.pins().values())
        elif one.keyword() == "assign":
            counts.update(word for word in one.words() if word not in ("assign", "=", ";"))
    return counts


def declared_inputs(statements):
    names = set()
    for one in statements:
        if one.keyword() == "input":
            names.update(word for word in one.words()[1:] if re.match(r"[A-Za-z_\\]", word))
    return names


# CLOCK GATE TEST ENABLES

def test_enables(arguments):
    statements = parse(arguments.input)
    if arguments.test_enable not in declared_inputs(statements):
        sys.exit(f"{arguments.input}: no input port {arguments.test_enable}")
    ties, copies = {}, {}
    for one in statements:
        if not one.is_instance():
            continue
        pins = {pin: net for pin, (_, _, net) in one.pins().items()}
        if re.search(r"__conb_\d+$", one.cell()) and "LO" in pins:
            ties[pins["LO"]] = one
        elif re.search(r"__(clk)?(buf|bufbuf)_\d+$", one.cell()):
            copies[pins["X"]] = (pins["A"], False)
        elif re.search(r"__(clk)?(inv|bufinv)_\d+$", one.cell()):
            copies[pins["Y"]] = (pins["A"], True)

    def source(net):
        """The net behind buffers and inverter pairs, and whether it arrives inverted."""
        inverted = False
        while net in copies:
            net, flip = copies[net]
            inverted ^= flip
        return net, inverted

    gates = [one for one in statements if one.is_instance() and re.search(r"__sdlclkp_\d+$", one.cell())]
    moved, wrong = [], []
    for gate in gates:
        net = gate.pins().get("SCE", (0, 0, ""))[2]
        if source(net) == (arguments.test_enable, False):
            continue
        if net in ZERO or net in ties:
            gate.connect("SCE", arguments.test_enable)
            moved.append((gate.name(), net))
        else:
            wrong.append(f"{gate.name()} SCE={net or 'open'}")
    if wrong:
        sys.exit(f"{arguments.input}: clock gates whose test enable is neither {arguments.test_enable} nor tied low: "
                 + ", ".join(wrong))

    # Tie cells left without a load go, with their wires
    used = references(statements)
    dropped = set()
    for net in {net for _, net in moved if net in ties}:
        tie = ties[net]
        outputs = [connection for _, _, connection in tie.pins().values()]
        if all(used[output] <= 1 for output in outputs):
            dropped.add(id(tie))
            dropped.update(("wire", output) for output in outputs)
    kept = [one for one in statements if id(one) not in dropped
            and not (one.keyword() == "wire" and len(one.words()) == 3 and ("wire", one.words()[1]) in dropped)]
    write(arguments.output, kept)
    print(f"{len(gates)} clock gates, {len(moved)} test enables moved from tie-low to {arguments.test_enable}, "
          f"{sum(isinstance(item, int) for item in dropped)} tie cells removed")


# CELL COUNTS

CLASSES = [
    ("macros", lambda base, cell: not cell.startswith("sky130_fd_sc_")),
    ("clock gates", lambda base, cell: re.match(r"s?dlclkp", base)),
    ("flip-flops", lambda base, cell: re.match(r"s?e?df", base)),
    ("latches", lambda base, cell: re.match(r"dl[xr]", base)),
    ("tie cells", lambda base, cell: base.startswith("conb")),
    ("buffers", lambda base, cell: re.match(r"(clk)?buf|dlygate|dlymetal|clkdlybuf", base)),
    ("inverters", lambda base, cell: re.match(r"(clk)?inv", base)),
    ("logic", lambda base, cell: True),
]


def counts(arguments):
    statements = parse(arguments.netlist)
    tally = collections.Counter()
    for one in statements:
        if not one.is_instance() or PHYSICAL.search(one.cell()):
            continue
        base = re.sub(r"^sky130_fd_sc_\w+?__", "", one.cell())
        tally[next(name for name, test in CLASSES if test(base, one.cell()))] += 1
    rows = [("cells", sum(tally.values()))] + [(name, tally[name]) for name, _ in CLASSES]
    rows.append(("logic without buffers and ties", tally["logic"] + tally["inverters"]))
    width = max(len(name) for name, _ in rows)
    with open(arguments.output, "w") as target:
        for name, value in rows:
            target.write(f"{name:<{width}}  {value:>7}\n")


# EQUIVALENCE COPY

def equivalence_copy(arguments):
    statements = parse(arguments.input)
    removed = set(arguments.remove_port)
    kept = []
    for one in statements:
        if one.is_instance() and PHYSICAL.search(one.cell()):
            continue
        if one.keyword() == "module":
            words = one.words()
            ports = [word for word in words[3:-2] if word != "," and word.strip() not in removed]
            indent = [token for token in one.tokens[:1] if token[0] == "space"]
            one.tokens = indent + [("other", f"module {words[1]}({', '.join(ports)});")]
            kept.append(one)
            continue
        if one.keyword() == "output" and one.words()[-2] in removed:
            one.tokens = [("word", "wire") if text == "output" else (kind, text) for kind, text in one.tokens]
        kept.append(one)
    write(arguments.output, kept)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(required=True)
    command = commands.add_parser("test-enables", help="check that every clock gate's test enable is the scan-enable port, tying those left low to it")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--test-enable", default="scan_en")
    command.set_defaults(run=test_enables)
    command = commands.add_parser("counts", help="count the cells of a netlist by kind")
    command.add_argument("netlist")
    command.add_argument("output")
    command.set_defaults(run=counts)
    command = commands.add_parser("equivalence-copy", help="a copy without physical cells and the given output ports")
    command.add_argument("input")
    command.add_argument("output")
    command.add_argument("--remove-port", action="append", default=[])
    command.set_defaults(run=equivalence_copy)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
