#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

MET3 = (70, 20)
SPACING = 0.4
SUPPLIES = ("vccd1", "vssd1")


def subtract(rect, cut):
    x0, y0, x1, y1 = rect
    cx0, cy0, cx1, cy1 = cut
    if cx0 >= x1 or cx1 <= x0 or cy0 >= y1 or cy1 <= y0:
        return [rect]
    pieces = []
    if cy0 > y0:
        pieces.append((x0, y0, x1, cy0))
    if cy1 < y1:
        pieces.append((x0, cy1, x1, y1))
    middle = (max(y0, cy0), min(y1, cy1))
    if cx0 > x0:
        pieces.append((x0, middle[0], cx0, middle[1]))
    if cx1 < x1:
        pieces.append((cx1, middle[0], x1, middle[1]))
    return pieces


def main():
    parser = argparse.ArgumentParser(description="Run-time memory view: antenna areas and supply corridors")
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.lef) as handle:
        lines = handle.read().splitlines()

    # SIZE AND SUPPLY BARS
    width = height = None
    bars = []
    pin = layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["SIZE"]:
            width, height = float(words[1]), float(words[3])
        elif words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin in SUPPLIES and layer == "met3":
            x0, y0, x1, y1 = map(float, words[1:5])
            if x1 - x0 > y1 - y0:
                bars.append((x0, y0, x1, y1))
    if width is None or not bars:
        sys.exit(f"{args.lef}: no size or no met3 supply bars")

    # CORRIDORS
    # A bar is reached from the memory's side edge on met3. The corridor is carved from the
    # obstruction only where the memory's own layout has no met3 within spacing of it.
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    scale = 1 / layout.dbu
    met3 = db.Region(top.begin_shapes_rec(layout.layer(*MET3)))
    corridors = []
    for x0, y0, x1, y1 in bars:
        for cut in [(0.0, y0 - SPACING, x0, y1 + SPACING), (x1, y0 - SPACING, width, y1 + SPACING)]:
            probe = db.Region(db.Box(*[round(value * scale) for value in cut]))
            if not (met3 & probe).is_empty():
                sys.exit(f"{args.gds}: met3 inside the supply corridor {cut}")
            corridors.append(cut)

    # OBSTRUCTIONS
    output = []
    in_obs = False
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"]:
            layer = words[1]
        elif in_obs and layer == "met3" and words[:1] == ["RECT"]:
            rect = tuple(map(float, words[1:5]))
            pieces = [rect]
            for cut in corridors:
                pieces = [piece for rect in pieces for piece in subtract(rect, cut)]
            if pieces == [rect]:
                output.append(line)
                continue
            indent = re.match(r"\s*", line).group(0)
            output += [f"{indent}RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;" for x0, y0, x1, y1 in pieces]
            continue
        output.append(line)

    with open(args.output, "w") as handle:
        handle.write("\n".join(output) + "\n")


if __name__ == "__main__":
    main()
