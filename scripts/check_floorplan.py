#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref")
CELL_LEF = os.path.join(KIT, "sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef")
MEMORY_LEF_DIR = os.path.join(KIT, "sky130_sram_macros/lef")

MEMORY_SLOTS = {
    "D0": r"u_det[./]u_line0[./]", "D1": r"u_det[./]u_line1[./]", "S": r"u_acc[./]",
    "V": r"u_dec[./]", "R0": r"u_rpath[./]u_line0[./]", "R1": r"u_rpath[./]u_line1[./]",
    "R2": r"u_rpath[./]u_line2[./]", "R3": r"u_rpath[./]u_line3[./]", "R4": r"u_rpath[./]u_line4[./]",
}
SOUTH_ROW = ["V", "D0", "D1", "R4"]
NORTH_ROW = ["R0", "R1", "R2", "R3"]
# Die edges that each memory's LEF south and west edges may face
FACING = {
    "V": ("E", "S"),
    "D0": ("N", "W"), "D1": ("N", "W"), "R4": ("N", "W"),
    "R0": ("S", "E"), "R1": ("S", "W"), "R2": ("S", "W"), "R3": ("S", "W"),
    "S": ("NS", "W"),
}
PORT0_PINS = ("din0", "dout0", "addr0", "csb0", "web0", "clk0", "wmask0")
GRID_PITCH = 6.9
# Share of a soft-blocked channel that cells may fill, in %; the placement density is 53 %
CHANNEL_FILL_MAX = 20
GRID_LIFT = 0.8
ROW_HEIGHT = 2.72
PIN_LAYERS = ("met2", "met3", "met4")
SCAN_CHAINS = 9
FIRST_STAGE = re.compile(r"[./]first[^./]*$")
BUFFER = re.compile(r"__(clk)?(buf|dlygate|clkdlybuf)\w*_\d+$")
INVERTER = re.compile(r"__(clk)?inv\w*_\d+$")
CLOCK_GATE = re.compile(r"dlclkp")
SCAN_FLOP = re.compile(r"__s(e)?df\w+_\d+$")


class Failures:
    def __init__(self, pending):
        self.count = 0
        self.pending = pending
        self.used = set()

    def check(self, name, ok, detail):
        key = f"floorplan/{name}"
        if not ok and key in self.pending:
            self.used.add(key)
            print(f"OPEN {name}: {detail} (pending: {self.pending[key]})")
            return
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            self.count += 1

    def stale(self):
        # A pending row under which nothing fails must go
        for key in sorted(self.pending.keys() - self.used):
            print(f"FAIL pending: row {key} covers nothing that fails")
            self.count += 1


def read_pending(path):
    rows = {}
    if path:
        with open(path) as text:
            for line in text:
                fields = line.split(None, 1)
                if fields and not line.startswith("#") and fields[0].startswith("floorplan/"):
                    rows[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


# READERS
def read_lef(path, masters):
    """Add each macro's size, class and pins (direction, rectangles of its ports) to masters."""
    master = pin = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = masters[words[1]] = {"width": 0.0, "height": 0.0, "class": "", "pins": {}}
        elif master is None:
            continue
        elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] == pin:
            pin = None
        elif words[0] == "PIN":
            pin = words[1]
            master["pins"][pin] = ["INOUT", []]
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "SIZE" and pin is None:
            master["width"], master["height"] = float(words[1]), float(words[3])
        elif words[0] == "CLASS" and pin is None:
            master["class"] = " ".join(words[1:])
        elif words[0] == "DIRECTION" and pin is not None:
            master["pins"][pin][0] = words[1]
        elif words[0] == "RECT" and pin is not None:
            master["pins"][pin][1].append(tuple(map(float, words[-4:])))


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    design = {"units": int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))}
    units = design["units"]
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) / units for v in die.groups())

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    components = {}
    for statement in section("COMPONENTS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        name, master, rest = found.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        components[unescape(name)] = {
            "master": master,
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in section("PINS").split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        name, net, rest = found.groups()
        layer = re.search(r"LAYER\s+(\w+)", rest)
        direction = re.search(r"DIRECTION\s+(\w+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        pins[unescape(name)] = {
            "net": unescape(net), "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "special": "+ SPECIAL" in rest, "direction": direction.group(1) if direction else "INOUT",
        }
    design["pins"] = pins

    nets = {}
    for statement in section("NETS").split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
        if not found:
            continue
        name, rest = found.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        nets[unescape(name)] = [(unescape(inst), pin) for inst, pin in connections]
        if re.search(r"\bmet5\b", rest):
            design.setdefault("met5_nets", []).append(unescape(name))
    design["nets"] = nets
    design["special_met5"] = bool(re.search(r"\bmet5\b", section("SPECIALNETS")))
    return design


def read_make_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    expand = re.compile(r"\$\((\w+)\)")
    for key, value in settings.items():
        for _ in range(4):
            value = expand.sub(lambda m: settings.get(m.group(1), m.group(0)), value)
        settings[key] = value
    return settings


# GEOMETRY
def oriented_box(component, master):
    x, y = component["at"]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def edge_map(orient):
    """Where the LEF's south and west edges end up in the die for a DEF orientation."""
    south, west = {
        "N": ("S", "W"), "S": ("N", "E"), "W": ("E", "S"), "E": ("W", "N"),
        "FN": ("S", "E"), "FS": ("N", "W"), "FW": ("W", "S"), "FE": ("E", "N"),
    }.get(orient, (None, None))
    return {"S": south, "W": west}


def pin_edges(master, names):
    """LEF edges that carry shapes of the named pins."""
    edges = set()
    for pin, (_, rects) in master["pins"].items():
        if re.sub(r"\[.*", "", pin) not in names:
            continue
        for x0, y0, x1, y1 in rects:
            distances = {"W": x0, "E": master["width"] - x1, "S": y0, "N": master["height"] - y1}
            edge = min(distances, key=distances.get)
            if distances[edge] < 2.0:
                edges.add(edge)
    return edges


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(box, margin, margin_y=None):
    margin_y = margin if margin_y is None else margin_y
    return (box[0] - margin, box[1] - margin_y, box[2] + margin, box[3] + margin_y)


def beside(a, b):
    """True where the boxes share some stretch of x."""
    return a[0] < b[2] and b[0] < a[2]


def row_gaps(boxes, row):
    return [(boxes[a][2], boxes[b][0]) for a, b in zip(row, row[1:])]


def store_channels(boxes, core):
    """Band limits above and below S, and the channels between them and S."""
    store = boxes["S"]
    low = max([boxes[slot][3] for slot in SOUTH_ROW if beside(boxes[slot], store)], default=core[1])
    high = min([boxes[slot][1] for slot in NORTH_ROW if beside(boxes[slot], store)], default=core[3])
    return low, high, store[1] - low, high - store[3]


def channel_regions(boxes, core):
    """Areas that must hold no cell: V's west channel, and S's channels and the strip east of it."""
    survivors, store = boxes["V"], boxes["S"]
    low, high, below, above = store_channels(boxes, core)

    # The hard part starts east of any row gap that opens onto S's channels, as in the floorplan
    mouth = max(below, above)
    hard_x0 = store[0] - mouth
    for row in (SOUTH_ROW, NORTH_ROW):
        for gap_x0, gap_x1 in row_gaps(boxes, row):
            if gap_x0 < store[0] and gap_x1 > store[0] - mouth:
                hard_x0 = max(hard_x0, gap_x1)
    return {
        "V": [(core[0], core[1], survivors[0], survivors[3])],
        "S": [(hard_x0, low, core[2], store[1]), (hard_x0, store[3], core[2], high),
              (store[2], store[1], core[2], store[3])],
    }


# CHECKS
def check_settings(failures, settings):
    failures.check("routing/layers", settings.get("MIN_ROUTING_LAYER") == "met1"
                   and settings.get("MAX_ROUTING_LAYER") == "met4",
                   f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, met1 to met4 wanted")
    threads = settings.get("NUM_CORES", "")
    failures.check("flow/threads", threads.isdigit() and int(threads) <= 8, f"NUM_CORES {threads or 'unset'}, at most 8")


def check_outline(failures, design, core):
    die = design["die"]
    x0, y0, x1, y1 = core
    failures.check("outline/core", die[0] <= x0 < x1 <= die[2] and die[1] <= y0 < y1 <= die[3],
                   f"core {core} inside die {die}")
    ratio = (x1 - x0) / (y1 - y0)
    failures.check("outline/aspect", abs(ratio - 1.5) <= 0.03,
                   f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, {ratio:.3f}:1, long edges north and south")


def check_utilization(failures, design, masters, core, target, tolerance):
    cell_area = macro_area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            continue
        area = master["width"] * master["height"]
        if master["class"].startswith("BLOCK"):
            macro_area += area
        elif master["class"] in ("CORE", "CORE WELLTAP") and "decap" not in component["master"]:
            cell_area += area
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100 * cell_area / (core_area - macro_area)
    failures.check("utilization", abs(utilization - target) <= tolerance,
                   f"{utilization:.1f} % ({cell_area:.0f} um2 of cells and taps over {core_area - macro_area:.0f} um2), "
                   f"{target:g} +- {tolerance:g} % wanted")


def check_memories(failures, design, masters, core, settings):
    keepout = float(settings["MACRO_KEEPOUT"])
    row_keepout = float(settings.get("ROW_KEEPOUT", keepout))
    slots, boxes = {}, {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or not master["class"].startswith("BLOCK"):
            continue
        matches = [slot for slot, pattern in MEMORY_SLOTS.items() if re.match(pattern, name)]
        failures.check(f"memories/{name}/slot", len(matches) == 1, f"slots {matches or 'none'}")
        if len(matches) == 1 and component["at"]:
            slots[matches[0]] = name
            boxes[matches[0]] = oriented_box(component, master)
    missing = sorted(set(MEMORY_SLOTS) - set(slots))
    failures.check("memories/count", not missing, f"{len(slots)} of 9 placed" + (f", missing {missing}" if missing else ""))
    if missing:
        return boxes

    # Port 0 faces the band, or for V the shelf above it and the gap to D0
    for slot, name in slots.items():
        component = design["components"][name]
        master = masters[component["master"]]
        placed = edge_map(component["orient"])
        port0 = pin_edges(master, PORT0_PINS)
        south, west = FACING[slot]
        ok = "S" in port0 and "W" in port0 and placed["S"] in tuple(south) and placed["W"] in tuple(west)
        failures.check(f"memories/{slot}/orientation", ok,
                       f"{component['orient']}: LEF south and west edges face {placed['S']} and {placed['W']}, "
                       f"{' or '.join(south)} and {west} wanted")

    # Rows: the south row starts after V's west channel, and both end flush with the core
    margin = keepout + ROW_HEIGHT
    west_channel = float(settings["WEST_CHANNEL"])
    gap_min = float(settings["ROW_GAP_MIN"])
    for row, side, start in ((SOUTH_ROW, "south", core[0] + west_channel), (NORTH_ROW, "north", core[0])):
        first, last = boxes[row[0]], boxes[row[-1]]
        failures.check(f"memories/{side}/ends", abs(first[0] - start) < 0.01 and abs(last[2] - core[2]) < 0.01,
                       f"row spans {first[0]:.2f} to {last[2]:.2f} um, {start:.2f} to {core[2]:.2f} wanted")
        for slot in row:
            if slot == "V":
                continue
            box = boxes[slot]
            gap = box[1] - core[1] if side == "south" else core[3] - box[3]
            failures.check(f"memories/{slot}/flush", 0 <= gap < margin,
                           f"{gap:.2f} um to the {side} core edge, under {margin:.2f} wanted")
        gaps = [b - a for a, b in row_gaps(boxes, row)]
        failures.check(f"memories/{side}/gaps", max(gaps) - min(gaps) < 1.0 and min(gaps) >= gap_min,
                       "gaps " + ", ".join(f"{gap:.2f}" for gap in gaps) + f" um, equal and at least {gap_min:g} wanted")

    for slot, box in boxes.items():
        residue = (box[3] - GRID_LIFT) % GRID_PITCH
        residue = min(residue, GRID_PITCH - residue)
        failures.check(f"memories/{slot}/top", residue < 0.05,
                       f"top edge {box[3]:.3f} um, {GRID_LIFT} um above a multiple of {GRID_PITCH} wanted")

    # V on its side, clear of the south core edge by the side clearance and the grid lift
    survivors = boxes["V"]
    clearance = float(settings["SIDE_CLEARANCE"])
    lift = survivors[1] - core[1]
    failures.check("memories/V/clearance", clearance <= lift < clearance + GRID_PITCH,
                   f"{lift:.2f} um to the south core edge, {clearance:g} to {clearance + GRID_PITCH:g} wanted")
    failures.check("memories/V/west", survivors[0] - core[0] >= west_channel - 0.005,
                   f"west channel {survivors[0] - core[0]:.2f} um, at least {west_channel:g} wanted")

    # S at the east end of the band, port 0 toward the pin channel
    store = boxes["S"]
    _, _, below, above = store_channels(boxes, core)
    facing = edge_map(design["components"][slots["S"]]["orient"])["S"]
    pin_low, back_low = float(settings["CHANNEL_MIN"]), float(settings["BACK_CHANNEL_MIN"])
    if facing in ("S", "N"):
        pin, back = (below, above) if facing == "S" else (above, below)
        failures.check("memories/S/channels", pin >= pin_low and back >= back_low,
                       f"pin channel {pin:.2f} um ({'south' if facing == 'S' else 'north'}), back channel {back:.2f} um, "
                       f"at least {pin_low:g} and {back_low:g} wanted")
    else:
        failures.check("memories/S/channels", False, f"port 0 faces {facing}, so no pin channel")
    east = float(settings["STORE_EAST_CLEARANCE"])
    failures.check("memories/S/east", abs(core[2] - store[2] - east) < 0.01,
                   f"{core[2] - store[2]:.2f} um to the east core edge, {east:g} wanted")

    # Keep-outs and channels
    # Hard-blocked channels hold no cell. Soft-blocked ones hold the buffers, ties, port
    # registers and spares that the pins and the spare reach need, and are held to a low fill.
    regions = channel_regions(boxes, core)
    soft = settings.get("CHANNEL_BLOCKAGE") == "soft"
    intruders, crowders = defaultdict(list), defaultdict(list)
    filled = defaultdict(float)
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if not master or master["class"].startswith("BLOCK") or not component["at"]:
            continue
        box = oriented_box(component, master)
        for slot, memory in boxes.items():
            if overlaps(box, grown(memory, keepout - 0.005, row_keepout - 0.005)):
                intruders[slot].append(name)
        if "tapvpwrvgnd" in component["master"]:
            continue
        for slot, areas in regions.items():
            if any(overlaps(box, grown(area, -0.005)) for area in areas):
                crowders[slot].append(name)
                filled[slot] += master["width"] * master["height"]
    for slot in boxes:
        failures.check(f"memories/{slot}/keepout", not intruders[slot],
                       f"{len(intruders[slot])} cells within {keepout:g} um beside or {row_keepout:g} um above or below" +
                       (f", first {intruders[slot][0]}" if intruders[slot] else ""))
    where = {
        "V": "V's west channel, x {0:.2f} to {2:.2f} and y {1:.2f} to {3:.2f} um".format(*regions["V"][0]),
        "S": "S's channels and the strip east of S, from x {0:.2f} um".format(*regions["S"][0]),
    }
    for slot in regions:
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in regions[slot])
        share = 100 * filled[slot] / area
        if soft:
            failures.check(f"channels/{slot}", share <= CHANNEL_FILL_MAX,
                           f"cells fill {share:.1f} % of {where[slot]} ({len(crowders[slot])} cells), "
                           f"at most {CHANNEL_FILL_MAX:g} % wanted")
        else:
            failures.check(f"channels/{slot}", not crowders[slot], f"{len(crowders[slot])} cells in {where[slot]}" +
                           (f", first {crowders[slot][0]}" if crowders[slot] else ""))
    return boxes


def check_pins(failures, design, boxes, core):
    if len(boxes) != 9:
        return
    die = design["die"]
    shelf = (boxes["V"][3], boxes["R0"][1])
    band = (max(boxes[slot][3] for slot in SOUTH_ROW if slot != "V"), min(boxes[slot][1] for slot in NORTH_ROW))
    middle = (core[0] + core[2]) / 2
    south_gap = min(row_gaps(boxes, SOUTH_ROW), key=lambda gap: abs((gap[0] + gap[1]) / 2 - middle))
    north_gaps = row_gaps(boxes, NORTH_ROW)
    groups = [
        ("dma", r"(det_in|rec_in|cmd_out)_", lambda x, y: x == die[0] and shelf[0] < y < shelf[1],
         "west edge between V and R0"),
        ("encoder", r"enc_out_", lambda x, y: x == die[2] and band[0] < y < band[1], "east edge of the band"),
        ("ring", r"(ring_in_|ring_out_|ring_clk$|ring_rst_n$)",
         lambda x, y: y == die[3] and any(a < x < b for a, b in north_gaps), "one north gap"),
        ("test", r"(core_clk$|core_rst_n$|scan_en$|test_mode$|scan_in|scan_out)",
         lambda x, y: y == die[1] and south_gap[0] < x < south_gap[1], "south gap nearest the middle"),
    ]
    grouped = set()
    for group, pattern, inside, where in groups:
        names = [name for name, pin in design["pins"].items() if not pin["special"] and re.match(pattern, name)]
        grouped.update(names)
        wrong = [name for name in names if not design["pins"][name]["at"] or not inside(*snap_to_edge(design["pins"][name]["at"], die))]
        failures.check(f"pins/{group}", names and not wrong,
                       f"{len(names)} pins on the {where}" + (f", {len(wrong)} not, first {wrong[0]}" if wrong else ""))
        if group == "ring" and names and not wrong:
            used = {next(i for i, (a, b) in enumerate(north_gaps) if a < design["pins"][n]["at"][0] < b) for n in names}
            failures.check("pins/ring/gap", len(used) == 1, f"ring pins in {len(used)} north gap(s)")
    signals = [name for name, pin in design["pins"].items() if not pin["special"]]
    other = sorted(set(signals) - grouped)
    failures.check("pins/groups", not other, "every port in a group" + (f", not {other[:3]}" if other else ""))
    layers = sorted({pin["layer"] for pin in design["pins"].values() if pin["layer"] not in PIN_LAYERS})
    failures.check("pins/layers", not layers, f"pin layers within {PIN_LAYERS}" + (f", also {layers}" if layers else ""))


def snap_to_edge(at, die):
    """A pin's place, moved onto the die edge it lies within 2 um of."""
    x, y = at
    for edge, value in ((0, die[0]), (2, die[2])):
        if abs(x - value) < 2:
            x = value
    for edge, value in ((1, die[1]), (3, die[3])):
        if abs(y - value) < 2:
            y = value
    return x, y


def check_routing(failures, design):
    failures.check("routing/met5", not design["special_met5"] and not design.get("met5_nets"),
                   "no supply or signal shape on met5")


# SCAN
class Netlist:
    def __init__(self, design, masters):
        self.design, self.masters = design, masters
        self.pins_of = defaultdict(dict)
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                self.pins_of[inst][pin] = net
        self.driver = {}
        self.loads = defaultdict(list)
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    if design["pins"].get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                elif self.direction(inst, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def direction(self, inst, pin):
        master = self.masters.get(self.master(inst), {"pins": {}})
        return master["pins"].get(pin, ("INOUT",))[0]

    def through_buffers(self, net, depth=4):
        """Nets reached from net through buffers, net itself first."""
        found, frontier = [net], [net]
        for _ in range(depth):
            following = []
            for each in frontier:
                for inst, pin in self.loads[each]:
                    if inst != "PIN" and BUFFER.search(self.master(inst)) and pin == "A":
                        output = self.pins_of[inst].get("X")
                        if output:
                            following.append(output)
            found += following
            frontier = following
        return found

    def clock_root(self, net):
        for _ in range(32):
            driver = self.driver.get(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return pin
            master = self.master(inst)
            if CLOCK_GATE.search(master):
                net = self.pins_of[inst].get("CLK")
            elif BUFFER.search(master) or INVERTER.search(master):
                net = self.pins_of[inst].get("A")
            else:
                return None
            if net is None:
                return None
        return None

    def source_flop(self, net):
        """The flop that drives net, through buffers."""
        for _ in range(8):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return None
            inst, _ = driver
            if SCAN_FLOP.search(self.master(inst)):
                return inst
            if not BUFFER.search(self.master(inst)):
                return None
            net = self.pins_of[inst].get("A")
        return None


def check_scan(failures, design, masters, settings, spares):
    netlist = Netlist(design, masters)
    flops = {name for name, component in design["components"].items() if SCAN_FLOP.search(component["master"])}
    plain = [name for name, component in design["components"].items()
             if re.search(r"__e?df\w+_\d+$", component["master"])]
    failures.check("scan/swap", not plain, f"{len(flops)} scan flops" + (f", {len(plain)} plain flops left, first {plain[0]}" if plain else ""))
    clock = {flop: netlist.clock_root(netlist.pins_of[flop].get("CLK", netlist.pins_of[flop].get("CLK_N"))) for flop in flops}

    def first_stage(flop):
        if FIRST_STAGE.search(flop):
            return True
        source = netlist.source_flop(netlist.pins_of[flop].get("D"))
        return source is not None and clock.get(source) != clock.get(flop)

    chained = defaultdict(list)
    for index in range(SCAN_CHAINS):
        start = design["pins"].get(f"scan_in[{index}]")
        end = design["pins"].get(f"scan_out[{index}]")
        if not start or not end:
            failures.check(f"scan/chain{index}", False, "scan ports missing")
            continue
        chain, net, ended = [], start["net"], False
        for _ in range(len(flops) + 1):
            nets = netlist.through_buffers(net)
            if any(("PIN", f"scan_out[{index}]") in netlist.loads[each] for each in nets):
                ended = True
                break
            following = [inst for each in nets for inst, pin in netlist.loads[each] if pin == "SCD" and inst in flops]
            if len(following) != 1:
                break
            chain.append(following[0])
            chained[following[0]].append(index)
            net = netlist.pins_of[following[0]].get("Q")
            if net is None:
                break
        clocks = sorted({str(clock[flop]) for flop in chain})
        wanted = "ring_clk" if index == SCAN_CHAINS - 1 else "core_clk"
        failures.check(f"scan/chain{index}", ended and clocks == [wanted],
                       f"{len(chain)} flops on {clocks or 'nothing'}, {'reaches' if ended else 'does not reach'} "
                       f"scan_out[{index}], {wanted} wanted")
        if chain:
            failures.check(f"scan/chain{index}/end", not first_stage(chain[-1]),
                           f"ends on {chain[-1]}, no synchronizer's first stage wanted")
    missing = sorted(flops - set(chained))
    doubled = sorted(flop for flop, chains in chained.items() if len(chains) > 1)
    failures.check("scan/coverage", not missing and not doubled,
                   f"{len(chained)} of {len(flops)} scan flops chained once" +
                   (f", {len(missing)} missing, first {missing[0]}" if missing else "") +
                   (f", {len(doubled)} twice" if doubled else ""))

    # SPARES
    spare_flops = [flop for flop in flops if flop.startswith("spare_")]
    failures.check("spares/flops", spare_flops and all(flop in chained for flop in spare_flops),
                   f"{len(spare_flops)} spare flops, all in chains wanted")
    if spares is None:
        return
    rows = list(csv.DictReader(open(spares)))
    groups = defaultdict(list)
    for row in rows:
        groups[row["group"]].append(row)
    centres = [(sum(float(r["x_um"]) for r in group) / len(group), sum(float(r["y_um"]) for r in group) / len(group))
               for group in groups.values()]
    logic = [name for name, component in design["components"].items()
             if masters.get(component["master"], {}).get("class") == "CORE" and not name.startswith("spare_")]
    spare_area = sum(masters[r["cell"]]["width"] * masters[r["cell"]]["height"] for r in rows)
    logic_area = sum(masters[design["components"][name]["master"]]["width"] * ROW_HEIGHT for name in logic)
    share = 100 * spare_area / logic_area
    failures.check("spares/area", 2.0 <= share <= 4.0, f"{len(groups)} groups, {share:.2f} % of the logic area, about 3 wanted")
    reach = float(settings["SPARE_REACH"])
    far = []
    for name in logic:
        component = design["components"][name]
        master = masters[component["master"]]
        x, y = component["at"][0] + master["width"] / 2, component["at"][1] + master["height"] / 2
        if min(math.hypot(x - cx, y - cy) for cx, cy in centres) > reach:
            far.append(name)
    failures.check("spares/reach", not far, f"{len(logic) - len(far)} of {len(logic)} logic cells within {reach:g} um of a group"
                   + (f", first beyond {far[0]}" if far else ""))
    kinds = {group: sorted(re.sub(r"_\d+$", "", r["cell"].split("__")[-1]) for r in members) for group, members in groups.items()}
    wanted = sorted(["conb", "inv", "mux2", "nand2", "nor2", "sdfrtp", "sdfrtp", "xor2"])
    odd = [group for group, cells in kinds.items() if cells != wanted]
    failures.check("spares/groups", not odd, "each group a tie, NAND2, NOR2, INV, MUX2, XOR2 and two scan flops"
                   + (f", not {odd[0]}" if odd else ""))
    clocks = sorted({r["clock"] for r in rows if r["clock"]})
    failures.check("spares/clocks", "ring_clk" in clocks and "core_clk" in clocks, f"spare flops on {clocks}")


def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF and the flow settings against the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef-dir", default=MEMORY_LEF_DIR, help="folder of the memories' LEFs")
    parser.add_argument("--spares", help="spare-cell map (CSV)")
    parser.add_argument("--tolerance", type=float, default=2.0, help="utilization tolerance in points")
    parser.add_argument("--pending", help="pending list whose floorplan/ rows are open misses")
    args = parser.parse_args()

    for path in (args.def_file, args.config, CELL_LEF):
        if not os.path.exists(path):
            print(f"FAIL inputs: {path} is missing")
            return 1
    settings = read_make_settings(args.config)
    sys.path.insert(0, os.path.dirname(os.path.abspath(args.config)))
    from outline import boxes

    masters = {}
    read_lef(CELL_LEF, masters)
    for name in os.listdir(args.lef_dir):
        if name.endswith(".lef"):
            read_lef(os.path.join(args.lef_dir, name), masters)
    design = read_def(args.def_file)
    unknown = sorted({c["master"] for c in design["components"].values()} - masters.keys())
    failures = Failures(read_pending(args.pending))
    failures.check("inputs", not unknown, "every master has a LEF" + (f", not {unknown[:3]}" if unknown else ""))

    die, core = boxes(float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"]), float(settings["CORE_MARGIN"]),
                   float(settings.get("CORE_MARGIN_X", settings["CORE_MARGIN"])))
    failures.check("outline/die", all(abs(a - b) < 0.01 for a, b in zip(die, design["die"])),
                   f"die {design['die']}, {die} from the settings")
    check_settings(failures, settings)
    check_outline(failures, design, core)
    check_utilization(failures, design, masters, core, float(settings["TARGET_UTILIZATION"]), args.tolerance)
    boxes_by_slot = check_memories(failures, design, masters, core, settings)
    check_pins(failures, design, boxes_by_slot, core)
    check_routing(failures, design)
    check_scan(failures, design, masters, settings, args.spares)
    failures.stale()
    print(f"{'FAILED' if failures.count else 'PASSED'}: {failures.count} check(s) failed")
    return 1 if failures.count else 0


if __name__ == "__main__":
    sys.exit(main())
