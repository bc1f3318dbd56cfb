import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--spares", required=True, help="spare_cells.csv of the base layout")
parser.add_argument("--def", dest="layout", required=True, help="final DEF of the revision")
parser.add_argument("--taken", nargs="*", default=[], help="spares_taken.csv of each respin stage, in order")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.spares, newline="") as file:
    spares = {row["instance"]: row for row in csv.DictReader(file)}

# Places and cells from the final layout, since the list is written at placement
failures = 0
with open(args.layout) as file:
    for line in file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = float(line.split()[3])
        if "- spare_" not in line:
            continue
        match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
        if match and match[1] in spares:
            name, cell, x, y = match.groups()
            # Timing repair may resize a spare flop after the list is written
            if cell != spares[name]["cell"]:
                print(f"{name}: {spares[name]['cell']} in the list, {cell} in the layout")
                spares[name]["cell"] = cell
            spares[name]["x_um"] = f"{int(x) / scale:.3f}"
            spares[name]["y_um"] = f"{int(y) / scale:.3f}"
            spares[name]["placed"] = True
for name, spare in spares.items():
    if "placed" not in spare:
        print(f"FAIL spares: {name} is not placed in {args.layout}")
        failures += 1

# A spare taken twice or missing from the base list, or found away from its base place, would
# mean the respin added an instance
change = {}
for path in args.taken:
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            name = row["instance"]
            spare = spares.get(name)
            if spare is None:
                print(f"FAIL spares: {name} ({row['change']}) is no spare of the base")
                failures += 1
                continue
            if name in change:
                print(f"FAIL spares: {name} taken by both {change[name]} and {row['change']}")
                failures += 1
            if row["cell"] != spare["cell"]:
                print(f"FAIL spares: {name} is {row['cell']} in {path}, {spare['cell']} in the base")
                failures += 1
            change[name] = row["change"]

columns = ["instance", "cell", "group", "x_um", "y_um", "clock"] + (["change"] if args.taken else [])
with open(args.out, "w", newline="") as file:
    writer = csv.writer(file, lineterminator="\n")
    writer.writerow(columns)
    for name, spare in sorted(spares.items()):
        row = [spare[column] for column in columns[:6]]
        writer.writerow(row + ([change.get(name, "")] if args.taken else []))

groups = len({spare["group"] for spare in spares.values()})
flops = sum(1 for spare in spares.values() if spare["clock"])
print(f"{len(spares)} spare cells in {groups} groups, {flops} flops, {len(change)} taken")
sys.exit(1 if failures else 0)
