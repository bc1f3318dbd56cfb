include = "signoff/ivtc.limits.toml"
name = "ivtc-splice"
design = "build/eco/splice/design.json"

[files]
synth = "build/eco/splice/layout/ivtc_synth.v"
def = "build/eco/splice/layout/ivtc.def"
gds = "build/eco/splice/layout/ivtc.gds"

# FROZEN
# A metal-only change of the base's routed layout: the cells, their places and the fill, the
# clock tree, the pins and the outline stay as they are, and met5 carries no shape. The li1
# layer is compared in the GDS by the layer comparison, since new mcon vias bring li1 enclosures
# that lie on the cells' own li1 pins.
[frozen]
start = "build/flow/results/sky130hd/ivtc/base/6_final.def"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["met5"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# MACROS
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ivtc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ivtc_shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a synchronizer in each domain that uses them"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so both resets come straight from their pins, which the tester holds released while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_req", "u_ring.config_ack", "u_ring.status_req", "u_ring.status_ack"]
reason = "four-phase request and acknowledge of the config and status transfers, two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_held"]
reason = "config word held in the ring domain from before the request rises until the acknowledge returns, and loaded by the core under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_held"]
reason = "status word held in the core domain from before the request rises until the acknowledge returns, and captured by the ring under the synchronized request"

# TEST
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into nine chains during placement, and function mode holds the test pins low"

# PORTS
# Clocks, resets and the test controls have no locked budget; in shift mode every port is held
# to the scan ports' share of the period.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# MEMORY PINS
# The memories' Liberty limits address and mask pins to 0.04 ns, which no cell meets. The SDC holds
# them to its own 1.0 ns limit instead.
[[timing.macro_pin]]
name = [
    "u_det.u_line0.u_macro/addr0", "u_det.u_line0.u_macro/addr1", "u_det.u_line0.u_macro/wmask0",
    "u_det.u_line1.u_macro/addr0", "u_det.u_line1.u_macro/addr1", "u_det.u_line1.u_macro/wmask0",
    "u_acc.u_store.u_macro/addr0", "u_acc.u_store.u_macro/addr1", "u_acc.u_store.u_macro/wmask0",
    "u_dec.u_survivors.u_macro/addr0", "u_dec.u_survivors.u_macro/addr1", "u_dec.u_survivors.u_macro/wmask0",
    "u_rpath.u_line0.u_macro/addr0", "u_rpath.u_line0.u_macro/addr1", "u_rpath.u_line0.u_macro/wmask0",
    "u_rpath.u_line1.u_macro/addr0", "u_rpath.u_line1.u_macro/addr1", "u_rpath.u_line1.u_macro/wmask0",
    "u_rpath.u_line2.u_macro/addr0", "u_rpath.u_line2.u_macro/addr1", "u_rpath.u_line2.u_macro/wmask0",
    "u_rpath.u_line3.u_macro/addr0", "u_rpath.u_line3.u_macro/addr1", "u_rpath.u_line3.u_macro/wmask0",
    "u_rpath.u_line4.u_macro/addr0", "u_rpath.u_line4.u_macro/addr1", "u_rpath.u_line4.u_macro/wmask0",
]
reason = "the memories' 0.04 ns slew limit on address and mask pins is met by no cell of the kit"

# POWER
[power]
workload = "test=workload,cases=cases"

# Feed points where the chip's met5 straps cross the block's met4 straps, written by
# scripts/power_sources.py from the final DEF, whose met4 straps stop short of the memory pins
sources.VDD = [
    ["met4", 31.280, 50.440], ["met4", 31.280, 230.440], ["met4", 31.280, 410.440], ["met4", 31.280, 590.440],
    ["met4", 31.280, 770.440], ["met4", 58.420, 770.440], ["met4", 85.560, 770.440], ["met4", 112.700, 770.440],
    ["met4", 139.840, 770.440], ["met4", 166.980, 770.440], ["met4", 194.120, 770.440], ["met4", 221.260, 770.440],
    ["met4", 248.400, 770.440], ["met4", 275.540, 770.440], ["met4", 302.680, 770.440], ["met4", 329.820, 770.440],
    ["met4", 356.960, 770.440], ["met4", 384.100, 770.440], ["met4", 411.240, 770.440], ["met4", 438.380, 770.440],
    ["met4", 465.520, 50.440], ["met4", 465.520, 230.440], ["met4", 465.520, 410.440], ["met4", 465.520, 590.440],
    ["met4", 465.520, 770.440], ["met4", 465.520, 950.440], ["met4", 465.520, 1130.440], ["met4", 465.520, 1310.440],
    ["met4", 492.660, 50.440], ["met4", 492.660, 230.440], ["met4", 492.660, 410.440], ["met4", 492.660, 590.440],
    ["met4", 492.660, 770.440], ["met4", 492.660, 950.440], ["met4", 492.660, 1130.440], ["met4", 492.660, 1310.440],
    ["met4", 519.800, 50.440], ["met4", 519.800, 230.440], ["met4", 519.800, 410.440], ["met4", 519.800, 590.440],
    ["met4", 519.800, 770.440], ["met4", 519.800, 950.440], ["met4", 519.800, 1130.440], ["met4", 519.800, 1310.440],
    ["met4", 546.940, 590.440], ["met4", 546.940, 770.440], ["met4", 574.080, 590.440], ["met4", 574.080, 770.440],
    ["met4", 601.220, 590.440], ["met4", 601.220, 770.440], ["met4", 628.360, 590.440], ["met4", 628.360, 770.440],
    ["met4", 655.500, 590.440], ["met4", 655.500, 770.440], ["met4", 682.640, 590.440], ["met4", 682.640, 770.440],
    ["met4", 709.780, 590.440], ["met4", 709.780, 770.440], ["met4", 736.920, 590.440], ["met4", 736.920, 770.440],
    ["met4", 764.060, 590.440], ["met4", 764.060, 770.440], ["met4", 791.200, 590.440], ["met4", 791.200, 770.440],
    ["met4", 818.340, 590.440], ["met4", 818.340, 770.440], ["met4", 845.480, 590.440], ["met4", 845.480, 770.440],
    ["met4", 872.620, 590.440], ["met4", 872.620, 770.440], ["met4", 899.760, 590.440], ["met4", 899.760, 770.440],
    ["met4", 926.900, 590.440], ["met4", 926.900, 770.440], ["met4", 954.040, 590.440], ["met4", 954.040, 770.440],
    ["met4", 981.180, 590.440], ["met4", 981.180, 770.440], ["met4", 1008.320, 50.440], ["met4", 1008.320, 230.440],
    ["met4", 1008.320, 410.440], ["met4", 1008.320, 590.440], ["met4", 1008.320, 770.440], ["met4", 1008.320, 950.440],
    ["met4", 1008.320, 1130.440], ["met4", 1008.320, 1310.440], ["met4", 1035.460, 50.440], ["met4", 1035.460, 230.440],
    ["met4", 1035.460, 410.440], ["met4", 1035.460, 590.440], ["met4", 1035.460, 770.440], ["met4", 1035.460, 950.440],
    ["met4", 1035.460, 1130.440], ["met4", 1035.460, 1310.440], ["met4", 1062.600, 590.440], ["met4", 1062.600, 770.440],
    ["met4", 1089.740, 590.440], ["met4", 1089.740, 770.440], ["met4", 1116.880, 590.440], ["met4", 1116.880, 770.440],
    ["met4", 1144.020, 590.440], ["met4", 1144.020, 770.440], ["met4", 1171.160, 590.440], ["met4", 1171.160, 770.440],
    ["met4", 1198.300, 590.440], ["met4", 1198.300, 770.440], ["met4", 1225.440, 590.440], ["met4", 1225.440, 770.440],
    ["met4", 1252.580, 590.440], ["met4", 1252.580, 770.440], ["met4", 1279.720, 590.440], ["met4", 1279.720, 770.440],
    ["met4", 1306.860, 590.440], ["met4", 1306.860, 770.440], ["met4", 1334.000, 590.440], ["met4", 1334.000, 770.440],
    ["met4", 1361.140, 590.440], ["met4", 1361.140, 770.440], ["met4", 1388.280, 590.440], ["met4", 1388.280, 770.440],
    ["met4", 1415.420, 590.440], ["met4", 1415.420, 770.440], ["met4", 1442.560, 590.440], ["met4", 1442.560, 770.440],
    ["met4", 1469.700, 590.440], ["met4", 1469.700, 770.440], ["met4", 1496.840, 590.440], ["met4", 1496.840, 770.440],
    ["met4", 1523.980, 50.440], ["met4", 1523.980, 230.440], ["met4", 1523.980, 410.440], ["met4", 1523.980, 590.440],
    ["met4", 1523.980, 770.440], ["met4", 1523.980, 950.440], ["met4", 1523.980, 1130.440], ["met4", 1523.980, 1310.440],
    ["met4", 1551.120, 50.440], ["met4", 1551.120, 230.440], ["met4", 1551.120, 410.440], ["met4", 1551.120, 950.440],
    ["met4", 1551.120, 1130.440], ["met4", 1551.120, 1310.440], ["met4", 1578.260, 50.440], ["met4", 1578.260, 230.440],
    ["met4", 1578.260, 410.440], ["met4", 1578.260, 950.440], ["met4", 1578.260, 1130.440], ["met4", 1578.260, 1310.440],
    ["met4", 2039.640, 590.440], ["met4", 2039.640, 770.440],
]
sources.VSS = [
    ["met4", 17.710, 140.440], ["met4", 17.710, 320.440], ["met4", 17.710, 500.440], ["met4", 17.710, 680.440],
    ["met4", 17.710, 860.440], ["met4", 44.850, 860.440], ["met4", 71.990, 860.440], ["met4", 99.130, 860.440],
    ["met4", 126.270, 860.440], ["met4", 153.410, 860.440], ["met4", 180.550, 860.440], ["met4", 207.690, 860.440],
    ["met4", 234.830, 860.440], ["met4", 261.970, 860.440], ["met4", 289.110, 860.440], ["met4", 316.250, 860.440],
    ["met4", 343.390, 860.440], ["met4", 370.530, 860.440], ["met4", 397.670, 860.440], ["met4", 424.810, 860.440],
    ["met4", 451.950, 860.440], ["met4", 479.090, 140.440], ["met4", 479.090, 320.440], ["met4", 479.090, 500.440],
    ["met4", 479.090, 680.440], ["met4", 479.090, 860.440], ["met4", 479.090, 1040.440], ["met4", 479.090, 1220.440],
    ["met4", 506.230, 140.440], ["met4", 506.230, 320.440], ["met4", 506.230, 500.440], ["met4", 506.230, 680.440],
    ["met4", 506.230, 860.440], ["met4", 506.230, 1040.440], ["met4", 506.230, 1220.440], ["met4", 533.370, 500.440],
    ["met4", 533.370, 680.440], ["met4", 533.370, 860.440], ["met4", 560.510, 500.440], ["met4", 560.510, 680.440],
    ["met4", 560.510, 860.440], ["met4", 587.650, 500.440], ["met4", 587.650, 680.440], ["met4", 587.650, 860.440],
    ["met4", 614.790, 500.440], ["met4", 614.790, 680.440], ["met4", 614.790, 860.440], ["met4", 641.930, 500.440],
    ["met4", 641.930, 680.440], ["met4", 641.930, 860.440], ["met4", 669.070, 500.440], ["met4", 669.070, 680.440],
    ["met4", 669.070, 860.440], ["met4", 696.210, 500.440], ["met4", 696.210, 680.440], ["met4", 696.210, 860.440],
    ["met4", 723.350, 500.440], ["met4", 723.350, 680.440], ["met4", 723.350, 860.440], ["met4", 750.490, 500.440],
    ["met4", 750.490, 680.440], ["met4", 750.490, 860.440], ["met4", 777.630, 500.440], ["met4", 777.630, 680.440],
    ["met4", 777.630, 860.440], ["met4", 804.770, 500.440], ["met4", 804.770, 680.440], ["met4", 804.770, 860.440],
    ["met4", 831.910, 500.440], ["met4", 831.910, 680.440], ["met4", 831.910, 860.440], ["met4", 859.050, 500.440],
    ["met4", 859.050, 680.440], ["met4", 859.050, 860.440], ["met4", 886.190, 500.440], ["met4", 886.190, 680.440],
    ["met4", 886.190, 860.440], ["met4", 913.330, 500.440], ["met4", 913.330, 680.440], ["met4", 913.330, 860.440],
    ["met4", 940.470, 500.440], ["met4", 940.470, 680.440], ["met4", 940.470, 860.440], ["met4", 967.610, 500.440],
    ["met4", 967.610, 680.440], ["met4", 967.610, 860.440], ["met4", 994.750, 140.440], ["met4", 994.750, 320.440],
    ["met4", 994.750, 500.440], ["met4", 994.750, 680.440], ["met4", 994.750, 860.440], ["met4", 994.750, 1040.440],
    ["met4", 994.750, 1220.440], ["met4", 1021.890, 140.440], ["met4", 1021.890, 320.440], ["met4", 1021.890, 500.440],
    ["met4", 1021.890, 680.440], ["met4", 1021.890, 860.440], ["met4", 1021.890, 1040.440], ["met4", 1021.890, 1220.440],
    ["met4", 1049.030, 140.440], ["met4", 1049.030, 320.440], ["met4", 1049.030, 500.440], ["met4", 1049.030, 680.440],
    ["met4", 1049.030, 860.440], ["met4", 1049.030, 1040.440], ["met4", 1049.030, 1220.440], ["met4", 1076.170, 500.440],
    ["met4", 1076.170, 680.440], ["met4", 1076.170, 860.440], ["met4", 1103.310, 500.440], ["met4", 1103.310, 680.440],
    ["met4", 1103.310, 860.440], ["met4", 1130.450, 500.440], ["met4", 1130.450, 680.440], ["met4", 1130.450, 860.440],
    ["met4", 1157.590, 500.440], ["met4", 1157.590, 680.440], ["met4", 1157.590, 860.440], ["met4", 1184.730, 500.440],
    ["met4", 1184.730, 680.440], ["met4", 1184.730, 860.440], ["met4", 1211.870, 500.440], ["met4", 1211.870, 680.440],
    ["met4", 1211.870, 860.440], ["met4", 1239.010, 500.440], ["met4", 1239.010, 680.440], ["met4", 1239.010, 860.440],
    ["met4", 1266.150, 500.440], ["met4", 1266.150, 680.440], ["met4", 1266.150, 860.440], ["met4", 1293.290, 500.440],
    ["met4", 1293.290, 680.440], ["met4", 1293.290, 860.440], ["met4", 1320.430, 500.440], ["met4", 1320.430, 680.440],
    ["met4", 1320.430, 860.440], ["met4", 1347.570, 500.440], ["met4", 1347.570, 680.440], ["met4", 1347.570, 860.440],
    ["met4", 1374.710, 500.440], ["met4", 1374.710, 680.440], ["met4", 1374.710, 860.440], ["met4", 1401.850, 500.440],
    ["met4", 1401.850, 680.440], ["met4", 1401.850, 860.440], ["met4", 1428.990, 500.440], ["met4", 1428.990, 680.440],
    ["met4", 1428.990, 860.440], ["met4", 1456.130, 500.440], ["met4", 1456.130, 680.440], ["met4", 1456.130, 860.440],
    ["met4", 1483.270, 500.440], ["met4", 1483.270, 680.440], ["met4", 1483.270, 860.440], ["met4", 1510.410, 500.440],
    ["met4", 1510.410, 680.440], ["met4", 1510.410, 860.440], ["met4", 1537.550, 140.440], ["met4", 1537.550, 320.440],
    ["met4", 1537.550, 1040.440], ["met4", 1537.550, 1220.440], ["met4", 1564.690, 140.440], ["met4", 1564.690, 320.440],
    ["met4", 1564.690, 1040.440], ["met4", 1564.690, 1220.440], ["met4", 2026.070, 500.440], ["met4", 2026.070, 680.440],
    ["met4", 2026.070, 860.440],
]

