#!/usr/bin/env python3
import argparse
import sys

SIDES = [("west", ("det_in_", "rec_in_", "cmd_out_")), ("east", ("enc_out_",)),
         ("ring", ("ring_in_", "ring_out_")), ("test", ("scan_", "test_mode")),
         ("reset", ("core_rst_n", "ring_rst_n"))]


def side(port):
    for name, prefixes in SIDES:
        if port.startswith(prefixes):
            return name
    return "other"


def is_port(pin):
    return "/" not in pin


def unit(pin):
    head = pin.split("/")[0]
    return head.split(".")[0] if head.startswith("u_") else "top"


def classify(start, end, start_clock, end_clock):
    if start_clock != "-" and end_clock != "-" and start_clock != end_clock:
        return "crossing"
    if is_port(start):
        return f"port in, {side(start)}"
    if is_port(end):
        return f"port out, {side(end)}"
    if ".u_macro/" in start or ".u_macro/" in end:
        return "memory pins"
    pin = end.rsplit("/", 1)[-1]
    if pin == "GATE":
        return "clock gate enables"
    if pin in ("RESET_B", "SET_B"):
        return "reset recovery"
    if pin in ("SCE", "SCD"):
        return "scan pins"
    return f"register, {unit(end)}"


def main():
    parser = argparse.ArgumentParser(description="Near-failing endpoints of a layout by class")
    parser.add_argument("table", help="endpoint table from flow/timing_ends.tcl")
    parser.add_argument("--title", default="", help="heading of the printed table")
    args = parser.parse_args()

    classes = {}
    with open(args.table) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["slack", "start", "end", "start_clock", "end_clock"]:
            sys.exit(f"timing-classes: FAIL {args.table}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                slack = float(fields[0])
                start, end, start_clock, end_clock = fields[1:5]
            except (ValueError, IndexError):
                sys.exit(f"timing-classes: FAIL {args.table}:{number}: unread line {line!r}")
            if len(fields) != 5:
                sys.exit(f"timing-classes: FAIL {args.table}:{number}: {len(fields)} fields")
            entry = classes.setdefault(classify(start, end, start_clock, end_clock),
                                       {"failing": 0, "near": 0, "worst": None})
            entry["near"] += 1
            entry["failing"] += slack < 0
            if entry["worst"] is None or slack < entry["worst"][0]:
                entry["worst"] = (slack, start, end)

    if args.title:
        print(args.title)
    print(f"{'class':24} {'failing':>7} {'listed':>6} {'worst':>8}  worst path")
    for name in sorted(classes, key=lambda name: classes[name]["worst"][0]):
        entry = classes[name]
        slack, start, end = entry["worst"]
        print(f"{name:24} {entry['failing']:7d} {entry['near']:6d} {slack:+8.3f}  {start} -> {end}")
    total = sum(entry["failing"] for entry in classes.values())
    print(f"timing-classes: {total} failing endpoints in {len(classes)} classes")


if __name__ == "__main__":
    main()
