#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import sys

GROUPS = [
    ("Clock network", "clock_power_mw"),
    ("Registers", "sequential_power_mw"),
    ("Combinational logic", "combinational_power_mw"),
    ("Memories", "macro_power_mw"),
    ("Pads", "pad_power_mw"),
]
KINDS = [
    ("Internal", "internal_power_mw"),
    ("Switching", "switching_power_mw"),
    ("Leakage", "leakage_power_mw"),
]
FIGURES = ["power_mw", "workload_ns"] + [key for _, key in GROUPS + KINDS]

# Half the last digit that the tables print
TOLERANCE_MW = 0.005


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    return path


def instance_rows(path):
    rows = {}
    with open(need(path)) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path} has an unknown header: {' '.join(header)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                rows[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:6]))
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: not an instance row")
    if not rows:
        raise Failure(f"{path} holds no instance")
    return rows


def memory_cells(folder):
    """Masters of the memories, from the Liberty copies that the power step read."""
    paths = sorted(name for name in os.listdir(folder) if re.fullmatch(r"macro\d+\.lib", name))
    cells = set()
    for name in paths:
        cells.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", open(os.path.join(folder, name)).read(), re.M))
    return cells


def read_run(label, folder):
    report_path = need(os.path.join(folder, "report.json"))
    try:
        report = json.load(open(report_path))
    except json.JSONDecodeError as error:
        raise Failure(f"{report_path} is not JSON ({error})")
    figures = report.get("figures", {})
    missing = [key for key in FIGURES if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise Failure(f"{label}: {report_path} lacks {', '.join(missing)}")
    run = {"label": label, "folder": folder, "figures": figures}

    # Workload, mode and corner, as the power check states them
    items = report.get("checks", {}).get("power", {}).get("items", [])
    text = next((item["text"] for item in items if item.get("name") == "total"), "")
    found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", text)
    if not found:
        raise Failure(f"{label}: {report_path} does not name the power check's run, mode and corner")
    run["workload"], run["mode"], run["corner"] = found.groups()

    total = figures["power_mw"]
    groups = sum(figures[key] for _, key in GROUPS)
    if abs(groups - total) > TOLERANCE_MW:
        raise Failure(f"{label}: the groups add up to {groups:.4f} mW, the total is {total:.4f} mW")

    # Instance sums against the figures
    power = os.path.join(folder, "power")
    rows = instance_rows(os.path.join(power, "instances.tsv"))
    for column, (name, key) in enumerate(KINDS, 1):
        summed = sum(row[column] for row in rows.values())
        if abs(summed - figures[key]) > TOLERANCE_MW:
            raise Failure(f"{label}: {name.lower()} power is {figures[key]:.4f} mW, its instances add up to {summed:.4f} mW")
    memories = memory_cells(power)
    if not memories:
        raise Failure(f"{label}: no memory Liberty (macroN.lib) in {power}")
    run["memories_liberty"] = sum(row[4] for row in rows.values() if row[0] in memories)
    run["memories_stated"] = figures["macro_power_mw"] - run["memories_liberty"]
    kinds = sum(figures[key] for _, key in KINDS) + run["memories_stated"]
    if abs(kinds - total) > TOLERANCE_MW:
        raise Failure(f"{label}: internal, switching, leakage and the memories' stated power add up to {kinds:.4f} mW, "
                      f"the total is {total:.4f} mW")

    # Clock and register groups from the power step's own grouping
    log = open(need(os.path.join(power, "clocks.log"))).read()
    group_of = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", log, re.M):
        group_of[name] = group
    if not group_of:
        raise Failure(f"{label}: {power}/clocks.log names no group")
    for group, key in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw")):
        summed = sum(row[4] for name, row in rows.items() if group_of.get(name) == group and row[0] not in memories)
        if abs(summed - figures[key]) > TOLERANCE_MW:
            raise Failure(f"{label}: the {group} group is {figures[key]:.4f} mW, its instances add up to {summed:.4f} mW")
    return run


def table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser(description="Power at the workload by group and by kind, for sign-off runs")
    parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER",
                        help="a label and a sign-off folder (build/signoff/NAME), in column order")
    args = parser.parse_args()

    runs = []
    try:
        for given in args.run:
            label, separator, folder = given.partition("=")
            if not separator or not label.strip() or not folder.strip():
                raise Failure(f"--run {given!r} is not LABEL=FOLDER")
            runs.append(read_run(label.strip(), folder.strip()))
    except Failure as failure:
        print(f"power-table: {failure}", file=sys.stderr)
        return 1

    def mw(value):
        return f"{value:.2f}"

    header = ["Group (mW)"] + [run["label"] for run in runs]
    by_group = []
    for name, key in GROUPS:
        by_group.append([name] + [mw(run["figures"][key]) for run in runs])
        if key == "macro_power_mw":
            by_group.append(["  from Liberty"] + [mw(run["memories_liberty"]) for run in runs])
            by_group.append(["  stated per memory"] + [mw(run["memories_stated"]) for run in runs])
    by_group.append(["Total"] + [mw(run["figures"]["power_mw"]) for run in runs])

    by_kind = [[name] + [mw(run["figures"][key]) for run in runs] for name, key in KINDS]
    by_kind.append(["Memories, stated"] + [mw(run["memories_stated"]) for run in runs])
    by_kind.append(["Total"] + [mw(run["figures"]["power_mw"]) for run in runs])

    conditions = [[run["label"], run["workload"], f"{run['figures']['workload_ns'] / 1e6:.4f}", run["mode"], run["corner"],
                   run["folder"]] for run in runs]

    command = shlex.join(["python3", "scripts/power_table.py"] + [part for given in args.run for part in ("--run", given)])
    print(f".. Generated by {command}")
    print()
    print(table(header, by_group))
    print()
    print(table(["Kind (mW)"] + header[1:], by_kind))
    print()
    print(table(["Run", "Workload", "Length (ms)", "Mode", "Corner", "Sign-off folder"], conditions))
    return 0


if __name__ == "__main__":
    sys.exit(main())
