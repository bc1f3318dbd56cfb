import math
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..", "..")
sys.path.insert(0, os.path.join(ROOT, "flow"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import GRID_LIFT, GRID_PITCH, MEMORY_LEF_DIR, ROW_HEIGHT, read_lef, read_make_settings
from outline import SITE_WIDTH, boxes

settings = read_make_settings(os.path.join(ROOT, "flow", "config.mk"))
die, core = boxes(float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"]), float(settings["CORE_MARGIN"]),
                   float(settings.get("CORE_MARGIN_X", settings["CORE_MARGIN"])))
keepout = float(settings["MACRO_KEEPOUT"])

masters = {}
for name in sorted(os.listdir(MEMORY_LEF_DIR)):
    if name.endswith(".lef"):
        read_lef(os.path.join(MEMORY_LEF_DIR, name), masters)

MEMORIES = {
    "V": ("u_dec.u_survivors.u_macro", "sky130_sram_2kbyte_1rw1r_32x512_8"),
    "D0": ("u_det.u_line0.u_macro", "sky130_sram_1kbyte_1rw1r_8x1024_8"),
    "D1": ("u_det.u_line1.u_macro", "sky130_sram_1kbyte_1rw1r_8x1024_8"),
    "R4": ("u_rpath.u_line4.u_macro", "sky130_sram_1kbyte_1rw1r_8x1024_8"),
    "R0": ("u_rpath.u_line0.u_macro", "sky130_sram_1kbyte_1rw1r_8x1024_8"),
    "R1": ("u_rpath.u_line1.u_macro", "sky130_sram_1kbyte_1rw1r_8x1024_8"),
    "R2": ("u_rpath.u_line2.u_macro", "sky130_sram_1kbyte_1rw1r_8x1024_8"),
    "R3": ("u_rpath.u_line3.u_macro", "sky130_sram_1kbyte_1rw1r_8x1024_8"),
    "S": ("u_acc.u_store.u_macro", "sky130_sram_1kbyte_1rw1r_32x256_8"),
}


def footprint(slot, orient):
    master = masters[MEMORIES[slot][1]]
    if orient in ("E", "W", "FE", "FW"):
        return master["height"], master["width"]
    return master["width"], master["height"]


def lift_to_grid(y, height):
    return y + (GRID_LIFT - (y + height)) % GRID_PITCH


def drop_to_grid(y_max, height):
    return y_max - height - (y_max - GRID_LIFT) % GRID_PITCH


def on_grid(value, first, pitch):
    return first + round((value - first) / pitch) * pitch


# MEMORIES AS THE FLOOR PLAN PLACES THEM
placed = {}
south = {"V": "W", "D0": "FS", "D1": "FS", "R4": "FS"}
north = {"R0": "FN", "R1": "N", "R2": "N", "R3": "N"}
for row, start in ((south, core[0] + float(settings["WEST_CHANNEL"])), (north, core[0])):
    widths = [footprint(slot, orient)[0] for slot, orient in row.items()]
    gap = (core[2] - start - sum(widths)) / (len(row) - 1)
    x = start
    for slot, orient in row.items():
        width, height = footprint(slot, orient)
        if slot == "V":
            y = lift_to_grid(core[1] + float(settings["SIDE_CLEARANCE"]), height)
        elif row is south:
            y = lift_to_grid(core[1], height)
        else:
            y = drop_to_grid(core[3], height)
        placed[slot] = [x, y, orient]
        x += width + gap

    # The last memory is flush with the core, whatever the rounding of the gaps
    last = list(row)[-1]
    placed[last][0] = core[2] - footprint(last, row[last])[0]

width, height = footprint("S", "N")
band_high = placed["R3"][1]
placed["S"] = [core[2] - float(settings["STORE_EAST_CLEARANCE"]) - width,
               drop_to_grid(band_high - float(settings["BACK_CHANNEL_MIN"]), height), "N"]

# PLANTED FAULTS
# D1 upright, so its port 0 faces the south core edge
placed["D1"][2] = "N"
# S mirrored, so its port 0 faces the narrow channel under R3
placed["S"][2] = "FS"


def box(slot):
    x, y, orient = placed[slot]
    width, height = footprint(slot, orient)
    return x, y, x + width, y + height


# SCAN FLOPS
# One placement row across the middle of the band; chain3_reg stands in V's west channel, and
# chain8 runs on core_clk instead of ring_clk.
band_middle = (box("R4")[3] + box("R3")[1]) / 2
flop_y = core[1] + math.floor((band_middle - core[1]) / ROW_HEIGHT) * ROW_HEIGHT
flops = {f"chain{index}_reg": (on_grid(600 + 20 * index, core[0], SITE_WIDTH), flop_y) for index in range(9)}
flops["chain3_reg"] = (on_grid(core[0] + 10, core[0], SITE_WIDTH), core[1] + 110 * ROW_HEIGHT)

# A soft-blocked channel may hold some cells, so the west channel is also packed with fill cells
# over 30 % of its area, more than the check allows
packing = []
if settings.get("CHANNEL_BLOCKAGE") == "soft":
    fill_width = 3.68
    per_row = int((box("V")[0] - core[0] - keepout) // fill_width)
    rows = math.ceil(0.3 * (box("V")[0] - core[0]) * (box("V")[3] - core[1]) / (per_row * fill_width * ROW_HEIGHT))
    for row in range(rows):
        for column in range(per_row):
            x = on_grid(core[0] + column * fill_width, core[0], SITE_WIDTH)
            packing.append((f"packed_{row}_{column}", x, core[1] + (row + 120) * ROW_HEIGHT))

# PINS
gaps = [(box(a)[2], box(b)[0]) for a, b in (("V", "D0"), ("D0", "D1"), ("D1", "R4"))]
middle = (core[0] + core[2]) / 2
test_x0, test_x1 = min(gaps, key=lambda gap: abs(sum(gap) / 2 - middle))
test_names = [f"scan_in[{index}]" for index in range(9)] + ["scan_en", "core_clk"] + \
             [f"scan_out[{index}]" for index in range(9)]
step = (test_x1 - test_x0 - 2 * keepout) / len(test_names)
pins = []
for index, name in enumerate(test_names):
    x = on_grid(test_x0 + keepout + (index + 0.5) * step, 0.23, 0.46)
    pins.append((name, "INPUT" if not name.startswith("scan_out") else "OUTPUT", "met2", x, 0.6))
ring_x0, ring_x1 = box("R1")[2], box("R2")[0]
pins.append(("ring_clk", "INPUT", "met2", on_grid((ring_x0 + ring_x1) / 2, 0.23, 0.46), die[3] - 0.6))
shelf = (box("V")[3] + box("R0")[1]) / 2
pins.append(("det_in_valid", "INPUT", "met3", 0.6, on_grid(shelf, 0.34, 0.68)))
# The encoder pin stands beside R4, under the band
pins.append(("enc_out_data[3]", "OUTPUT", "met3", die[2] - 0.6, on_grid(box("R4")[3] / 2, 0.34, 0.68)))


# DEF
def dbu(value):
    return round(value * 1000)


lines = [
    "# Generated by tests/cases/floorplan_bad/make_case.py; edit the script and run it again.",
    "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN ivtc ;", "UNITS DISTANCE MICRONS 1000 ;",
    f"DIEAREA ( {dbu(die[0])} {dbu(die[1])} ) ( {dbu(die[2])} {dbu(die[3])} ) ;",
    f"COMPONENTS {len(placed) + len(flops) + len(packing)} ;",
]
for slot in ("S", "V", "D0", "D1", "R0", "R1", "R2", "R3", "R4"):
    x, y, orient = placed[slot]
    instance, master = MEMORIES[slot]
    lines.append(f"    - {instance} {master} + FIXED ( {dbu(round(x * 200) / 200)} {dbu(round(y * 200) / 200)} ) {orient} ;")
for name, (x, y) in flops.items():
    lines.append(f"    - {name} sky130_fd_sc_hd__sdfrtp_1 + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
for name, x, y in packing:
    lines.append(f"    - {name} sky130_fd_sc_hd__fill_8 + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
for name, direction, layer, x, y in sorted(pins):
    shape = "( -140 -600 ) ( 140 600 )" if layer == "met2" else "( -600 -150 ) ( 600 150 )"
    lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL", "      + PORT",
              f"        + LAYER {layer} {shape}", f"        + FIXED ( {dbu(x)} {dbu(y)} ) N ;"]
lines += ["END PINS"]

nets = []
for index in range(9):
    nets.append(f"    - scan_in[{index}] ( PIN scan_in[{index}] ) ( chain{index}_reg SCD ) + USE SIGNAL ;")
    nets.append(f"    - scan_out[{index}] ( PIN scan_out[{index}] ) ( chain{index}_reg Q ) + USE SIGNAL ;")
every_flop = " ".join(f"( {name} {{pin}} )" for name in flops)
nets.append(f"    - core_clk ( PIN core_clk ) {every_flop.format(pin='CLK')} + USE CLOCK ;")
nets.append("    - ring_clk ( PIN ring_clk ) + USE CLOCK ;")
nets.append(f"    - scan_en ( PIN scan_en ) {every_flop.format(pin='SCE')} + USE SIGNAL ;")
lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]

with open(os.path.join(HERE, "placed.def"), "w") as target:
    target.write("\n".join(lines) + "\n")
