#!/usr/bin/env python3
"""Traffic across the narrow places of a placed floorplan, by unit and by class.

Reads the placement's DEF and the global route's guides (one net name, then a block of
"x0 y0 x1 y1 layer" lines in parentheses) and counts, at each cut, the guides on layers of the
cut's routing direction that cross it. A cut is a line across a stretch of the band: the shelf
above a memory that stands on its side, and the west mouths of the channels beside the memory
in the band, and the band-side mouths of the row gaps between the memories of a row. Each
crossing net gets one class:

  clock          drives or reaches a register or memory clock pin
  scan           reaches a scan data or scan enable pin, or a scan or test port
  reset          reaches an asynchronous reset or set pin
  memory X       reaches a data, address or control pin of memory X
  DMA, encoder, ring   reaches a port of that interface
  UNIT           logic nets whose cells all belong to one unit (u_dec is the decoder's
                 metric traffic)
  UNIT-UNIT      logic nets between units

Cells that synthesis left without a unit name take the unit that most of their neighbours
have, over nets of at most 16 pins, repeated until nothing changes.

Usage: traffic.py DEF GUIDES REPORT [LEF ...] [--profile] [--near=UM] [--ends]
The report lists each cut with its capacity (tracks of its direction across it, less the 0.2
adjustment of the channel report) and its demand by class and by unit, then, with --profile,
the band's west-to-east demand at every 6.9 um along x. A gap mouth's capacity counts the DEF's
tracks, as the channel report does, so that both give the same figure. Its through traffic is
the part of its guides that reach more than a gcell into both the gap and the band.
With --near, each gap mouth also gets the cells within that distance of it, by unit and by kind,
and the largest groups of registers in the gap.
With --ends, it gets its through traffic by the register group at the gap's end of each net,
found through the unnamed cells and buffers that stand in the gap.
"""

import collections
import re
import sys

ADJUSTMENT = 0.2
# Track pitch of each routing layer of sky130hd, with its direction, in um
LAYERS = {"met1": ("horizontal", 0.34), "met2": ("vertical", 0.46),
          "met3": ("horizontal", 0.68), "met4": ("vertical", 0.92)}
MEMORY_PATTERNS = [
    ("D0", r"u_det[./]u_line0[./]"), ("D1", r"u_det[./]u_line1[./]"), ("S", r"u_acc[./]"),
    ("V", r"u_dec[./]"), ("R0", r"u_rpath[./]u_line0[./]"), ("R1", r"u_rpath[./]u_line1[./]"),
    ("R2", r"u_rpath[./]u_line2[./]"), ("R3", r"u_rpath[./]u_line3[./]"),
    ("R4", r"u_rpath[./]u_line4[./]")]
UNIT_NAMES = {"u_det": "front end", "u_acc": "accumulator", "u_dec": "decoder",
              "u_mask": "mask", "u_rctl": "recon control", "u_rpath": "recon path",
              "u_ring": "ring", "u_core_reset": "reset", "u_ring_reset": "reset"}
PORT_CLASSES = [("DMA", r"(det_in|rec_in|cmd_out)_"), ("encoder", r"enc_out_"),
                ("ring", r"ring_"), ("scan", r"(scan_|test_mode)"), ("clock", r"core_clk$"),
                ("reset", r"core_rst_n$")]
CLOCK_PINS = {"CLK", "clk0", "clk1", "GATE", "GCLK"}
SCAN_PINS = {"SCD", "SCE"}
RESET_PINS = {"RESET_B", "SET_B"}
# Output pins of the cells that the design uses (sky130_fd_sc_hd)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "HI", "LO", "SUM", "COUT", "GCLK", "dout0", "dout1"}
NEIGHBOUR_LIMIT = 16
# Memories side by side at most this far apart form a row gap, as in the channel report
GAP_REACH = 150.0
SEQUENTIAL = re.compile(r"__(s?e?dfx|s?dfr|s?dfs|sedf|dlclkp|conb)")
REPAIR_NAMES = re.compile(r"(rebuffer|load_slew|max_cap|split|wire|input|output)\d+$")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        location = None
        if place:
            location = (int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))
        components[unescape(name)] = (master, location)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", section.group(1), re.M):
            pins[unescape(match.group(1))] = unescape(match.group(2))
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section, re.S | re.M):
        name, body = match.groups()
        body = body.split("+")[0]
        connections = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        nets[unescape(name)] = connections
    return units, components, pins, nets


def read_tracks(path):
    """Track origins in um of each layer's vertical (X) and horizontal (Y) grid."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        origins = [(int(start) + index * int(step)) / units for index in range(int(count))]
        tracks[(layer, axis)] = origins
    return tracks


def read_macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_guides(path, units):
    guides = collections.defaultdict(list)
    name = None
    for line in open(path):
        line = line.strip()
        if not line or line == "(":
            continue
        if line == ")":
            name = None
            continue
        fields = line.split()
        if name is not None and len(fields) == 5:
            x0, y0, x1, y1 = (int(value) / units for value in fields[:4])
            guides[name].append((x0, y0, x1, y1, fields[4]))
        else:
            name = unescape(line)
    return guides


def unit_of(name):
    match = re.match(r"(u_[a-z_]+?)[./]", name + ".")
    if match and match.group(1) in UNIT_NAMES:
        return match.group(1)
    match = re.match(r"(u_[a-z]+)", name)
    if match and match.group(1) in UNIT_NAMES:
        return match.group(1)
    return None


def assign_units(components, nets):
    unit = {name: unit_of(name) for name in components}
    cell_nets = collections.defaultdict(list)
    for net, connections in nets.items():
        cells = [inst for inst, _ in connections if inst != "PIN" and inst in components]
        if len(cells) <= NEIGHBOUR_LIMIT:
            for cell in cells:
                cell_nets[cell].append(cells)
    changed = True
    while changed:
        changed = False
        for name in components:
            if unit_of(name) is not None:
                continue
            votes = collections.Counter()
            for cells in cell_nets[name]:
                for other in cells:
                    if other != name and unit[other] is not None:
                        votes[unit[other]] += 1
            if votes:
                best = max(sorted(votes), key=lambda key: votes[key])
                if unit[name] != best:
                    unit[name] = best
                    changed = True
    return unit


def memory_label(name):
    for label, pattern in MEMORY_PATTERNS:
        if re.match(pattern, name):
            return label
    return None


def classify(net, connections, components, pins, unit, macros):
    ports = [pin for inst, pin in connections if inst == "PIN"]
    for label, pattern in PORT_CLASSES:
        if any(re.match(pattern, port) for port in ports):
            return label, None
    pin_names = [pin for inst, pin in connections if inst != "PIN"]
    if set(pin_names) & CLOCK_PINS:
        return "clock", None
    # A register's output that also feeds the next scan input is functional; a net counts as
    # scan or reset only where those are its only loads besides the driver.
    loads = [pin for pin in pin_names if pin not in OUTPUT_PINS]
    if loads and all(pin in SCAN_PINS for pin in loads):
        return "scan", None
    if loads and all(pin in RESET_PINS for pin in loads):
        return "reset", None
    for inst, pin in connections:
        if inst in macros:
            return "memory " + macros[inst], None
    units = sorted({unit[inst] for inst, _ in connections if inst in unit and unit[inst]})
    if not units:
        return "unassigned", None
    if len(units) == 1:
        return UNIT_NAMES[units[0]], units[0]
    return "-".join(UNIT_NAMES[name] for name in units), None


def tracks(layer_direction, low, high):
    total = 0
    for layer, (direction, pitch) in LAYERS.items():
        if direction == layer_direction:
            total += int(int((high - low) / pitch) * (1 - ADJUSTMENT))
    return total


def grid_tracks(grid, layer_direction, low, high):
    """Capacity from the DEF's track grid, as the channel report counts it."""
    axis = "X" if layer_direction == "vertical" else "Y"
    total = 0
    for layer, (direction, pitch) in LAYERS.items():
        if direction != layer_direction:
            continue
        if (layer, axis) not in grid:
            return tracks(layer_direction, low, high)
        count = sum(1 for origin in grid[(layer, axis)] if low <= origin <= high)
        total += int(count * (1 - ADJUSTMENT))
    return total


def group_of(name):
    """Register group: the instance name without bit indices or the synthesis suffix."""
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    if name.startswith(("spare_", "_")) or REPAIR_NAMES.match(name):
        return re.sub(r"\d+", "N", name)
    return name


def kind_of(name, master):
    if name.startswith("spare_"):
        return "spare"
    if REPAIR_NAMES.match(name):
        return "repair buffer"
    if "dlclkp" in master:
        return "clock gate"
    if "conb" in master:
        return "tie"
    if SEQUENTIAL.search(master):
        return "register"
    return "logic"


def crossings(guides, cut):
    """Guides of the cut's direction that cross it; cut = (kind, position, low, high)."""
    kind, position, low, high = cut
    count = 0
    for x0, y0, x1, y1, layer in guides:
        if layer not in LAYERS:
            continue
        direction = LAYERS[layer][0]
        if kind == "x" and direction == "horizontal" and x0 < position < x1 and y0 < high and y1 > low:
            count += 1
        if kind == "y" and direction == "vertical" and y0 < position < y1 and x0 < high and x1 > low:
            count += 1
    return count


def report_near(report, components, unit, sizes, cut, gap, distance):
    kind, position, low, high = cut
    gap_x0, gap_y0, gap_x1, gap_y1 = gap
    by_unit = collections.Counter()
    by_kind = collections.Counter()
    in_gap = collections.Counter()
    for name, (master, location) in components.items():
        if location is None or master in sizes or master.endswith("tapvpwrvgnd_1"):
            continue
        x, y, orient = location
        if low - distance <= x <= high + distance and abs(y - position) <= distance:
            by_unit[UNIT_NAMES.get(unit[name], "no unit")] += 1
            by_kind[kind_of(name, master)] += 1
        if gap_x0 <= x <= gap_x1 and gap_y0 <= y <= gap_y1 and kind_of(name, master) in ("register", "clock gate"):
            in_gap[group_of(name)] += 1
    report.write("  cells within %.0f um: %d, by unit\n" % (distance, sum(by_unit.values())))
    for name, count in sorted(by_unit.items(), key=lambda item: (-item[1], item[0])):
        report.write("    %-34s %5d\n" % (name, count))
    report.write("  by kind\n")
    for name, count in sorted(by_kind.items(), key=lambda item: (-item[1], item[0])):
        report.write("    %-34s %5d\n" % (name, count))
    report.write("  registers and clock gates in the gap: %d, largest groups\n" % sum(in_gap.values()))
    for name, count in sorted(in_gap.items(), key=lambda item: (-item[1], item[0]))[:15]:
        report.write("    %-50s %5d\n" % (name, count))


def report_ends(report, components, nets, macros, gap, neighbours, through):
    gap_x0, gap_y0, gap_x1, gap_y1 = gap
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst != "PIN":
                (outputs if pin in OUTPUT_PINS else inputs)[inst].append(net)

    def in_gap(inst):
        location = components[inst][1]
        return location is not None and gap_x0 <= location[0] <= gap_x1 and gap_y0 <= location[1] <= gap_y1

    by_group = collections.Counter()
    for net, count in through.items():
        ends = collections.Counter()
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst in macros:
                    if macros[inst] in neighbours:
                        ends["memory " + macros[inst]] += 1
                elif inst != "PIN" and in_gap(inst):
                    if SEQUENTIAL.search(components[inst][0]) or inst.startswith("spare_"):
                        ends[group_of(inst)] += 1
                    else:
                        pending += inputs[inst] + outputs[inst]
        if ends:
            best = max(sorted(ends), key=lambda key: ends[key])
            by_group[best] += count
        else:
            by_group["no end in the gap"] += count
    report.write("  through traffic by the register group at the gap's end\n")
    for name, count in sorted(by_group.items(), key=lambda item: (-item[1], item[0])):
        report.write("    %-50s %5d\n" % (name, count))


def main():
    arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
    if len(arguments) < 3:
        sys.exit(__doc__)
    def_path, guide_path, report_path = arguments[:3]
    lefs = arguments[3:]
    units, components, pins, nets = read_def(def_path)
    grid = read_tracks(def_path)
    sizes = read_macro_sizes(lefs)
    guides = read_guides(guide_path, units)
    if not guides:
        sys.exit("No guides read from " + guide_path)
    unit = assign_units(components, nets)

    # Memory boxes
    macros = {}
    boxes = {}
    for name, (master, location) in components.items():
        if master in sizes:
            label = memory_label(name)
            if label is None:
                sys.exit("Memory %s belongs to no label" % name)
            macros[name] = label
            width, height = sizes[master]
            x, y, orient = location
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[label] = (x, y, x + width, y + height)
    if len(boxes) != 9:
        sys.exit("Found %d memories, not 9 (LEF sizes given: %d)" % (len(boxes), len(sizes)))

    # Cuts
    def memory_below(label):
        x0, y0, x1, y1 = boxes[label]
        best = None
        for other, (ox0, oy0, ox1, oy1) in boxes.items():
            if other != label and ox0 < x1 and ox1 > x0 and oy1 <= y0 and (best is None or oy1 > boxes[best][3]):
                best = other
        return best

    def memory_above(label):
        x0, y0, x1, y1 = boxes[label]
        best = None
        for other, (ox0, oy0, ox1, oy1) in boxes.items():
            if other != label and ox0 < x1 and ox1 > x0 and oy0 >= y1 and (best is None or oy0 < boxes[best][1]):
                best = other
        return best

    cuts = []
    for label, (x0, y0, x1, y1) in sorted(boxes.items()):
        above = memory_above(label)
        below = memory_below(label)
        if above and below:
            # in the band: both channels' west mouths
            cuts.append(("%s above, west mouth" % label, ("x", x0 + 0.01, y1, boxes[above][1])))
            cuts.append(("%s below, west mouth" % label, ("x", x0 + 0.01, boxes[below][3], y0)))
        elif above and (y1 - y0) > (x1 - x0):
            # on its side in a row: the shelf above it, across its middle and its west end
            cuts.append(("shelf above %s, middle" % label, ("x", (x0 + x1) / 2, y1, boxes[above][1])))
            cuts.append(("shelf above %s, west end" % label, ("x", x0 + 0.01, y1, boxes[above][1])))

    # Row gaps and their band-side mouths. The band lies between the rows of memories that
    # stand upright (wider than high).
    upright = [box for box in boxes.values() if box[2] - box[0] > box[3] - box[1]]
    mouths = []
    if upright:
        lowest = min(box[1] for box in upright)
        highest = max(box[3] for box in upright)
        band_low = max(box[3] for box in upright if box[1] < lowest + 50)
        band_high = min(box[1] for box in upright if box[3] > highest - 50)
        for left, (lx0, ly0, lx1, ly1) in sorted(boxes.items()):
            for right, (rx0, ry0, rx1, ry1) in sorted(boxes.items()):
                y0, y1 = max(ly0, ry0), min(ly1, ry1)
                if y1 <= y0 or rx0 < lx1 or rx0 - lx1 > GAP_REACH:
                    continue
                if any(other not in (left, right) and ox0 < rx0 and ox1 > lx1 and oy0 < y1 and oy1 > y0
                       for other, (ox0, oy0, ox1, oy1) in boxes.items()):
                    continue
                if y1 <= band_low + 1:
                    side, position = "north", y1
                elif y0 >= band_high - 1:
                    side, position = "south", y0
                else:
                    continue
                mouths.append(("%s|%s gap, %s mouth" % (left, right, side), ("y", position, lx1, rx0),
                               (lx1, y0, rx0, y1), (left, right)))

    net_guides = guides
    results = []
    class_of = {}
    for net, connections in nets.items():
        class_of[net] = classify(net, connections, components, pins, unit, macros)[0]
    for title, cut in cuts:
        kind, position, low, high = cut
        direction = "horizontal" if kind == "x" else "vertical"
        capacity = tracks(direction, low, high)
        by_class = collections.Counter()
        for net, net_guide in net_guides.items():
            count = crossings(net_guide, cut)
            if count:
                by_class[class_of.get(net, "unassigned")] += count
        results.append((title, cut, capacity, by_class))

    gcell = min(min(x1 - x0, y1 - y0) for net_guide in guides.values()
                for x0, y0, x1, y1, layer in net_guide if x1 > x0 and y1 > y0)
    near = None
    for argument in sys.argv[1:]:
        if argument.startswith("--near="):
            near = float(argument.split("=", 1)[1])
    mouth_results = []
    for title, cut, gap, neighbours in mouths:
        kind, position, low, high = cut
        capacity = grid_tracks(grid, "vertical", low, high)
        by_class = collections.Counter()
        through = collections.Counter()
        for net, net_guide in net_guides.items():
            count = crossings(net_guide, cut)
            if count:
                by_class[class_of.get(net, "unassigned")] += count
            reach = sum(1 for x0, y0, x1, y1, layer in net_guide
                        if layer in LAYERS and LAYERS[layer][0] == "vertical" and x0 < high and x1 > low
                        and y0 < position - gcell and y1 > position + gcell)
            if reach:
                through[net] = reach
        mouth_results.append((title, cut, gap, neighbours, capacity, by_class, through))

    with open(report_path, "w") as report:
        report.write("Traffic at the narrow places of %s (guides from %s)\n\n" % (def_path, guide_path))
        unknown = sum(1 for name in components if unit[name] is None and components[name][0] not in sizes
                      and not components[name][0].endswith(("tapvpwrvgnd_1",)))
        report.write("Cells without a unit after propagation (taps, spares and memories aside): %d\n\n" % unknown)
        for title, cut, capacity, by_class in results:
            kind, position, low, high = cut
            demand = sum(by_class.values())
            report.write("%s: %s = %.1f um, %.1f to %.1f um (%.1f um)\n" % (
                title, kind, position, low, high, high - low))
            report.write("  demand %d of %d tracks, %.1f %%\n" % (demand, capacity, 100.0 * demand / max(1, capacity)))
            for name, count in by_class.most_common():
                report.write("  %-36s %5d  %5.1f %%\n" % (name, count, 100.0 * count / max(1, capacity)))
            report.write("\n")
        if mouth_results:
            report.write("Band-side mouths of the row gaps, guides of vertical layers (gcell %.1f um)\n\n" % gcell)
        for title, cut, gap, neighbours, capacity, by_class, through in mouth_results:
            kind, position, low, high = cut
            demand = sum(by_class.values())
            report.write("%s: y = %.1f um, %.1f to %.1f um (%.1f um)\n" % (title, position, low, high, high - low))
            report.write("  demand %d of %d tracks, %.1f %%\n" % (demand, capacity, 100.0 * demand / max(1, capacity)))
            report.write("  through traffic %d tracks\n" % sum(through.values()))
            for name, count in by_class.most_common():
                report.write("  %-36s %5d  %5.1f %%\n" % (name, count, 100.0 * count / max(1, capacity)))
            if near is not None:
                report_near(report, components, unit, sizes, cut, gap, near)
            if "--ends" in sys.argv:
                report_ends(report, components, nets, macros, gap, neighbours, through)
            report.write("\n")
        if "--profile" in sys.argv:
            report.write("West-to-east demand across the band (%.1f to %.1f um) every 6.9 um\n" % (band_low, band_high))
            report.write("%8s %7s %8s %6s  %s\n" % ("x", "demand", "capacity", "usage", "largest classes"))
            xmax = max(box[2] for box in boxes.values())
            x = 3.45
            while x < xmax:
                low, high = band_low, band_high
                free = []
                edges = [low]
                for label, (x0, y0, x1, y1) in boxes.items():
                    if x0 < x < x1 and y0 < high and y1 > low:
                        edges += [max(low, y0), min(high, y1)]
                edges.append(high)
                edges.sort()
                capacity = 0
                for index in range(0, len(edges) - 1, 2):
                    capacity += tracks("horizontal", edges[index], edges[index + 1])
                by_class = collections.Counter()
                for net, net_guide in net_guides.items():
                    count = crossings(net_guide, ("x", x, low, high))
                    if count:
                        by_class[class_of.get(net, "unassigned")] += count
                demand = sum(by_class.values())
                top = ", ".join("%s %d" % item for item in by_class.most_common(4))
                report.write("%8.1f %7d %8d %5.1f%%  %s\n" % (x, demand, capacity, 100.0 * demand / max(1, capacity), top))
                x += 6.9 * 5
    print("wrote", report_path)


if __name__ == "__main__":
    main()
