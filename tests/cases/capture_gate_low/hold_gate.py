import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--gates", required=True, help="gates.tsv of a passing capture run")
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The open gate whose registers change most in capture, so that holding it shuts off a visible capture
rows = []
with open(args.gates) as stream:
    header = stream.readline().rstrip("\n").split("\t")
    for line in stream:
        rows.append(dict(zip(header, line.rstrip("\n").split("\t"))))
chosen = [row for row in rows if row["enable"] == "1" and row["test_enable"] == "0" and int(row["changed"]) > 0]
if not chosen:
    sys.exit(f"{args.gates}: no open gate has a register that changes in capture")
gate = min(chosen, key=lambda row: (-int(row["changed"]), row["gate"]))

text = open(args.netlist).read()
name = re.escape(gate["gate"])
instance = re.compile(rf"^\s*\w+\s+(?:\\{name}\s|{name}\s*\().*?\)\s*;", re.M | re.S)
found = list(instance.finditer(text))
if len(found) != 1:
    sys.exit(f"{args.netlist}: {len(found)} instances named {gate['gate']}")
block, count = re.subn(r"\.GATE\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".GATE(1'b0)", found[0].group(0))
if count != 1:
    sys.exit(f"{args.netlist}: {gate['gate']} has {count} GATE pins")
open(args.out, "w").write(text[:found[0].start()] + block + text[found[0].end():])
print(f"held the enable of {gate['gate']} low: {gate['registers']} registers behind it, {gate['changed']} of them "
      f"change in capture")
