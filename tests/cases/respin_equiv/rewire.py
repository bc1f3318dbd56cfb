import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from gate_copies import CLOCK_GATE, original_of, read_netlist, sources, spelled


def reconnect(text, instance, pin, net):
    start, end = instance.span
    statement = text[start:end]
    found = re.search(r"\.%s\s*\(([^()]*)\)" % pin, statement)
    if not found:
        sys.exit(f"{instance.name} has no pin {pin}")
    statement = statement[:found.start(1)] + spelled(net) + statement[found.end(1):]
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--swap", nargs=2, metavar="REGISTER", help="the RTL names of two registers whose D inputs swap")
    parser.add_argument("--copy-enable", action="store_true",
                        help="the first gate copy takes the enable of another register clock gate")
    parser.add_argument("--spare-reader", action="store_true",
                        help="the NAND2 of the first group with both spares free reads that group's first flop")
    arguments = parser.parse_args()
    text, instances = read_netlist(arguments.netlist)

    if arguments.swap:
        registers = []
        for rtl_name in arguments.swap:
            found = [one for name, one in instances.items() if name.lstrip("\\").split("$")[0] == rtl_name]
            if len(found) != 1:
                sys.exit(f"register {rtl_name} matches {len(found)} instances")
            registers.append(found[0])
        first, second = registers
        # the later statement first, so that the earlier one's span still holds
        for register, net in sorted(((first, second.pins["D"]), (second, first.pins["D"])),
                                    key=lambda pair: -pair[0].span[0]):
            text = reconnect(text, register, "D", net)
            print(f"{register.name}: D from {register.pins['D']} to {net}")

    if arguments.copy_enable:
        gates = {name: one for name, one in instances.items() if CLOCK_GATE.search(one.cell)}
        copies = [name for name in gates if original_of(name, gates)]
        if not copies:
            sys.exit("no gate copies")
        copy = gates[copies[0]]
        original = gates[original_of(copy.name, gates)]
        source = sources(instances)
        other = next(one for name, one in gates.items() if not original_of(name, gates)
                     and source(one.pins["GATE"]) != source(original.pins["GATE"]))
        text = reconnect(text, copy, "GATE", other.pins["GATE"])
        print(f"{copy.name}: GATE from {copy.pins['GATE']} to {other.name}'s enable, {other.pins['GATE']}")

    if arguments.spare_reader:
        def free(one):
            return all(re.fullmatch(r"spare_g\d+_(low|high)", net) for pin, net in one.pins.items()
                       if pin in ("A", "D"))
        groups = sorted({re.match(r"(spare_g\d+)_", name).group(1) for name in instances if name.startswith("spare_g")})
        group = next(group for group in groups
                     if all(f"{group}_{cell}" in instances and free(instances[f"{group}_{cell}"]) for cell in ("flop0", "nand2")))
        flop, gate = instances[f"{group}_flop0"], instances[f"{group}_nand2"]
        text = reconnect(text, gate, "A", flop.pins["Q"])
        print(f"{gate.name}: A from {gate.pins['A']} to {flop.name}'s output, {flop.pins['Q']}")

    with open(arguments.out, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
