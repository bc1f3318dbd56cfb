#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib

from verdict import Verdict, abort

# CHIP GRID
# Horizontal met5 straps of the chip, from the integration notes. Offsets count from the core's
# south edge, and each net repeats at its own pitch.
STRAP_WIDTH = 3.2
STRAP_PITCH = 180.0
FIRST_STRAP = {"VDD": 45.0, "VSS": 135.0}
ROW_HEIGHT = 2.72


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [int(y) / units for y in re.findall(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+(-?\d+)", text, re.M)]
    if not rows:
        sys.exit(f"error: {path} has no rows")
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not special:
        sys.exit(f"error: {path} has no special nets")

    straps = {}
    for statement in special.group(1).split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        net, body = found.groups()
        for wire in re.split(r"\b(?:ROUTED|NEW)\b", body)[1:]:
            shape = re.match(r"\s*(\S+)\s+(\d+)(.*)", wire, re.S)
            if not shape or shape.group(1) != "met4":
                continue
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", shape.group(3))
            if len(points) != 2:
                continue
            (x1, y1), (x2, y2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            low, high = sorted((int(y1) / units, int(y2) / units))
            straps.setdefault(net, []).append((int(x1) / units, low, high))
    return min(rows), max(rows) + ROW_HEIGHT, straps


def crossings(straps, south, north, net):
    found = []
    level = south + FIRST_STRAP[net]
    while level <= north:
        for x, low, high in straps.get(net, []):
            # The met5 strap must lie across the whole met4 segment width for a via stack
            if low <= level - STRAP_WIDTH / 2 and high >= level + STRAP_WIDTH / 2:
                found.append((x, level))
        level += STRAP_PITCH
    return sorted(set(found))


def compare(config, south, north, straps, pending):
    """The configuration's feed points must be the ones that this layout gives."""
    verdict = Verdict("power", pending)
    try:
        sources = tomllib.load(open(config, "rb")).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        abort("power", f"{config} can't be read: {error}")
    for net in FIRST_STRAP:
        wanted = {(round(x, 3), round(y, 3)) for x, y in crossings(straps, south, north, net)}
        listed = {(round(x, 3), round(y, 3)) for layer, x, y in sources.get(net, []) if layer == "met4"}
        verdict.check(f"sources/{net}", wanted and listed == wanted,
                      f"{len(listed)} listed, {len(wanted)} crossings in the layout"
                      + (f", {len(wanted - listed)} missing" if wanted - listed else "")
                      + (f", {len(listed - wanted)} not on a strap" if listed - wanted else ""))
    return verdict.finish()


def main():
    parser = argparse.ArgumentParser(description="Feed points of the block grid under the chip's met5 straps")
    parser.add_argument("def_file")
    parser.add_argument("--min-points", type=int, default=1)
    parser.add_argument("--check", metavar="CONFIG", help="compare with the sources of a sign-off configuration")
    parser.add_argument("--pending", help="pending list whose power/ rows are open")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.def_file):
        abort("power", f"{arguments.def_file} is missing")
    south, north, straps = read_def(arguments.def_file)
    if arguments.check:
        sys.exit(compare(arguments.check, south, north, straps, arguments.pending))
    failed = False
    lines = []
    for net in FIRST_STRAP:
        points = crossings(straps, south, north, net)
        print(f"# {net}: {len(points)} feed points on {len(straps.get(net, []))} met4 segments", file=sys.stderr)
        if len(points) < arguments.min_points:
            print(f"error: {net} has {len(points)} feed points", file=sys.stderr)
            failed = True
        entries = [f'["met4", {x:.3f}, {y:.3f}]' for x, y in points]
        lines.append(f"sources.{net} = [")
        for start in range(0, len(entries), 4):
            lines.append("    " + ", ".join(entries[start:start + 4]) + ",")
        lines.append("]")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
