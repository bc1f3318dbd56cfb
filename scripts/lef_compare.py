#!/usr/bin/env python3
import argparse
import re
import sys

SUMMARY_HEAD = "# outline summary"


def fail(message):
    print(f"FAIL read: {message}")
    sys.exit(1)


# Antenna figures and obstructions follow the routing inside the block, not the outline that the
# top sees, so only the size and the pins are read
def read_lef(path):
    size, pins, pin, layer, in_port, macros = None, {}, None, None, False, 0
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                macros += 1
            elif key == "SIZE" and pin is None:
                try:
                    size = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    fail(f"{path}:{number}: unread size {line.strip()!r}")
            elif key == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin is not None and key == "END" and len(words) > 1 and words[1] == pin:
                pin, in_port = None, False
            elif pin is not None and key == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and key == "USE":
                pins[pin]["use"] = words[1]
            elif pin is not None and key == "PORT":
                in_port, layer = True, None
            elif pin is not None and in_port and key == "END":
                in_port = False
            elif pin is not None and in_port and key == "LAYER":
                layer = words[1]
            elif pin is not None and in_port and key == "RECT":
                try:
                    rect = tuple(round(float(value), 3) for value in words[1:5])
                except ValueError:
                    fail(f"{path}:{number}: unread shape {line.strip()!r}")
                if layer is None or len(rect) != 4:
                    fail(f"{path}:{number}: shape without a layer or four numbers")
                pins[pin]["shapes"].append((layer, rect))
            elif pin is not None and in_port and key not in ("CLASS",):
                fail(f"{path}:{number}: unread port line {line.strip()!r}")
    if macros != 1 or size is None or not pins:
        fail(f"{path}: {macros} macros, size {size}, {len(pins)} pins")
    return size, pins


def read_summary(path):
    size, pins, pin = None, {}, None
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "SIZE":
                    size = (float(words[1]), float(words[2]))
                elif words[0] == "PIN":
                    pin = words[1]
                    pins[pin] = {"direction": words[2], "use": words[3], "shapes": []}
                elif words[0] == "SHAPE" and pin is not None:
                    pins[pin]["shapes"].append((words[1], tuple(round(float(v), 3) for v in words[2:6])))
                else:
                    raise ValueError
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unread line {line.strip()!r}")
    if size is None or not pins:
        fail(f"{path}: size {size}, {len(pins)} pins")
    return size, pins


def read(path):
    with open(path) as handle:
        first = handle.readline()
    return read_summary(path) if first.startswith(SUMMARY_HEAD) else read_lef(path)


def write_summary(size, pins, source, out):
    with open(out, "w") as summary:
        summary.write(f"{SUMMARY_HEAD}, written by scripts/lef_compare.py --summary from {source}\n")
        summary.write(f"SIZE {size[0]:.3f} {size[1]:.3f}\n")
        for name in sorted(pins):
            pin = pins[name]
            summary.write(f"PIN {name} {pin['direction']} {pin['use']}\n")
            for layer, rect in sorted(pin["shapes"]):
                summary.write(f"SHAPE {layer} " + " ".join(f"{value:.3f}" for value in rect) + "\n")


def compare(reference, candidate):
    (ref_size, ref_pins), (size, pins) = reference, candidate
    failures = []
    if ref_size != size:
        failures.append(f"size: {size[0]} x {size[1]} um against {ref_size[0]} x {ref_size[1]} um")
    missing, added = sorted(set(ref_pins) - set(pins)), sorted(set(pins) - set(ref_pins))
    if missing or added:
        failures.append(f"pin names: {len(missing)} missing ({' '.join(missing[:5])}), "
                        f"{len(added)} added ({' '.join(added[:5])})")
    directions, layers, shapes = [], [], []
    for name in sorted(set(ref_pins) & set(pins)):
        ref, pin = ref_pins[name], pins[name]
        if (ref["direction"], ref["use"]) != (pin["direction"], pin["use"]):
            directions.append(f"{name} {pin['direction']}/{pin['use']} against {ref['direction']}/{ref['use']}")
        if sorted({layer for layer, _ in ref["shapes"]}) != sorted({layer for layer, _ in pin["shapes"]}):
            layers.append(name)
        elif sorted(ref["shapes"]) != sorted(pin["shapes"]):
            shapes.append(name)
    if directions:
        failures.append(f"pin directions: {len(directions)} pins differ ({'; '.join(directions[:5])})")
    if layers:
        failures.append(f"pin layers: {len(layers)} pins on other layers ({' '.join(layers[:5])})")
    if shapes:
        failures.append(f"pin shapes: {len(shapes)} pins with other shapes or places ({' '.join(shapes[:5])})")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Outline and pins of an abstract against a reference")
    parser.add_argument("lef", help="the abstract to judge")
    parser.add_argument("--reference", help="reference abstract or outline summary")
    parser.add_argument("--summary", help="write the abstract's outline summary to this file and stop")
    parser.add_argument("--label", help="what the summary's heading names as its source, in place of the path")
    args = parser.parse_args()

    candidate = read(args.lef)
    if args.summary:
        write_summary(*candidate, args.label or args.lef, args.summary)
        print(f"outline summary of {args.lef}: {len(candidate[1])} pins, "
              f"{sum(len(pin['shapes']) for pin in candidate[1].values())} shapes")
        return
    if not args.reference:
        parser.error("--reference or --summary is needed")
    failures = compare(read(args.reference), candidate)
    for failure in failures:
        print(f"FAIL {failure}")
    size, pins = candidate
    if failures:
        print(f"outline: {args.lef} differs from {args.reference} in {len(failures)} ways")
        sys.exit(1)
    print(f"PASS outline: {args.lef} matches {args.reference}: {size[0]} x {size[1]} um, {len(pins)} pins, "
          f"{sum(len(pin['shapes']) for pin in pins.values())} shapes on their layers and places")


if __name__ == "__main__":
    main()
