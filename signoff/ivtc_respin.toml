include = "signoff/ivtc.limits.toml"
name = "ivtc-respin"
design = "build/eco/respin/design.json"

[files]
synth = "build/eco/respin/layout/ivtc_synth.v"
def = "build/eco/respin/layout/ivtc.def"
gds = "build/eco/respin/layout/ivtc.gds"

# FROZEN
# A metal-only change of the base's routed layout: the cells, their places and the fill, the
# clock tree, the pins and the outline stay as they are, and met5 carries no shape. The li1
# layer is compared in the GDS by the layer comparison, since new mcon vias bring li1 enclosures
# that lie on the cells' own li1 pins.
[frozen]
start = "build/flow/results/sky130hd/ivtc/wires/6_final.def"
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

# LOCKOUT CROSSING
[[crossing]]
scheme = "qualified"
from = ["eco_lockout_held_q"]
reason = "LOCKOUT_22's copy in the held word, a spare ring flop loaded with the rest of the held word and loaded by the core's shadow under the same synchronized request"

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

# SECOND BENCH
# The design's bench holds the twelve runs that sign-off takes, so further cases of the same
# testbench run as a second bench. Sign-off runs it in the coverage and mutant checks but not at
# a release, and the own bench checks run it with the checkers bound in.
[[extra_bench]]
top = "ivtc_tb"
files = ["build/eco/respin/tb/ivtc_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+test=interlock +cases=build/eco/respin/tests/cases",
    "+test=frametail +cases=build/eco/respin/tests/cases",
    "+test=restart +cases=build/eco/respin/tests/cases",
]

# POWER
[power]
workload = "test=workload,cases=cases"

# Feed points where the chip's met5 straps cross the block's met4 straps, written by
# scripts/power_sources.py from the final DEF, whose met4 straps stop short of the memory pins
sources.VDD = [
    ["met4", 31.280, 47.720], ["met4", 31.280, 227.720], ["met4", 31.280, 407.720], ["met4", 31.280, 587.720],
    ["met4", 31.280, 767.720], ["met4", 58.420, 767.720], ["met4", 85.560, 767.720], ["met4", 112.700, 767.720],
    ["met4", 139.840, 767.720], ["met4", 166.980, 767.720], ["met4", 194.120, 767.720], ["met4", 221.260, 767.720],
    ["met4", 248.400, 767.720], ["met4", 275.540, 767.720], ["met4", 302.680, 767.720], ["met4", 329.820, 767.720],
    ["met4", 356.960, 767.720], ["met4", 384.100, 767.720], ["met4", 411.240, 767.720], ["met4", 438.380, 767.720],
    ["met4", 465.520, 47.720], ["met4", 465.520, 227.720], ["met4", 465.520, 407.720], ["met4", 465.520, 587.720],
    ["met4", 465.520, 767.720], ["met4", 465.520, 947.720], ["met4", 465.520, 1127.720], ["met4", 465.520, 1307.720],
    ["met4", 492.660, 47.720], ["met4", 492.660, 227.720], ["met4", 492.660, 407.720], ["met4", 492.660, 587.720],
    ["met4", 492.660, 767.720], ["met4", 492.660, 947.720], ["met4", 492.660, 1127.720], ["met4", 492.660, 1307.720],
    ["met4", 519.800, 587.720], ["met4", 519.800, 767.720], ["met4", 546.940, 587.720], ["met4", 546.940, 767.720],
    ["met4", 574.080, 587.720], ["met4", 574.080, 767.720], ["met4", 601.220, 587.720], ["met4", 601.220, 767.720],
    ["met4", 628.360, 587.720], ["met4", 628.360, 767.720], ["met4", 655.500, 587.720], ["met4", 655.500, 767.720],
    ["met4", 682.640, 587.720], ["met4", 682.640, 767.720], ["met4", 709.780, 587.720], ["met4", 709.780, 767.720],
    ["met4", 736.920, 587.720], ["met4", 736.920, 767.720], ["met4", 764.060, 587.720], ["met4", 764.060, 767.720],
    ["met4", 791.200, 587.720], ["met4", 791.200, 767.720], ["met4", 818.340, 587.720], ["met4", 818.340, 767.720],
    ["met4", 845.480, 587.720], ["met4", 845.480, 767.720], ["met4", 872.620, 587.720], ["met4", 872.620, 767.720],
    ["met4", 899.760, 587.720], ["met4", 899.760, 767.720], ["met4", 926.900, 587.720], ["met4", 926.900, 767.720],
    ["met4", 954.040, 587.720], ["met4", 954.040, 767.720], ["met4", 981.180, 47.720], ["met4", 981.180, 227.720],
    ["met4", 981.180, 407.720], ["met4", 981.180, 587.720], ["met4", 981.180, 767.720], ["met4", 981.180, 947.720],
    ["met4", 981.180, 1127.720], ["met4", 981.180, 1307.720], ["met4", 1008.320, 47.720], ["met4", 1008.320, 227.720],
    ["met4", 1008.320, 407.720], ["met4", 1008.320, 587.720], ["met4", 1008.320, 767.720], ["met4", 1008.320, 947.720],
    ["met4", 1008.320, 1127.720], ["met4", 1008.320, 1307.720], ["met4", 1035.460, 587.720], ["met4", 1035.460, 767.720],
    ["met4", 1062.600, 587.720], ["met4", 1062.600, 767.720], ["met4", 1089.740, 587.720], ["met4", 1089.740, 767.720],
    ["met4", 1116.880, 587.720], ["met4", 1116.880, 767.720], ["met4", 1144.020, 587.720], ["met4", 1144.020, 767.720],
    ["met4", 1171.160, 587.720], ["met4", 1171.160, 767.720], ["met4", 1198.300, 587.720], ["met4", 1198.300, 767.720],
    ["met4", 1225.440, 587.720], ["met4", 1225.440, 767.720], ["met4", 1252.580, 587.720], ["met4", 1252.580, 767.720],
    ["met4", 1279.720, 587.720], ["met4", 1279.720, 767.720], ["met4", 1306.860, 587.720], ["met4", 1306.860, 767.720],
    ["met4", 1334.000, 587.720], ["met4", 1334.000, 767.720], ["met4", 1361.140, 587.720], ["met4", 1361.140, 767.720],
    ["met4", 1388.280, 587.720], ["met4", 1388.280, 767.720], ["met4", 1415.420, 587.720], ["met4", 1415.420, 767.720],
    ["met4", 1442.560, 587.720], ["met4", 1442.560, 767.720], ["met4", 1469.700, 587.720], ["met4", 1469.700, 767.720],
    ["met4", 1496.840, 47.720], ["met4", 1496.840, 227.720], ["met4", 1496.840, 407.720], ["met4", 1496.840, 587.720],
    ["met4", 1496.840, 767.720], ["met4", 1496.840, 947.720], ["met4", 1496.840, 1127.720], ["met4", 1496.840, 1307.720],
    ["met4", 1523.980, 47.720], ["met4", 1523.980, 227.720], ["met4", 1523.980, 407.720], ["met4", 1523.980, 947.720],
    ["met4", 1523.980, 1127.720], ["met4", 1523.980, 1307.720],
]
sources.VSS = [
    ["met4", 17.710, 137.720], ["met4", 17.710, 317.720], ["met4", 17.710, 497.720], ["met4", 17.710, 677.720],
    ["met4", 17.710, 857.720], ["met4", 44.850, 857.720], ["met4", 71.990, 857.720], ["met4", 99.130, 857.720],
    ["met4", 126.270, 857.720], ["met4", 153.410, 857.720], ["met4", 180.550, 857.720], ["met4", 207.690, 857.720],
    ["met4", 234.830, 857.720], ["met4", 261.970, 857.720], ["met4", 289.110, 857.720], ["met4", 316.250, 857.720],
    ["met4", 343.390, 857.720], ["met4", 370.530, 857.720], ["met4", 397.670, 857.720], ["met4", 424.810, 857.720],
    ["met4", 451.950, 857.720], ["met4", 479.090, 137.720], ["met4", 479.090, 317.720], ["met4", 479.090, 497.720],
    ["met4", 479.090, 677.720], ["met4", 479.090, 857.720], ["met4", 479.090, 1037.720], ["met4", 479.090, 1217.720],
    ["met4", 506.230, 137.720], ["met4", 506.230, 317.720], ["met4", 506.230, 497.720], ["met4", 506.230, 677.720],
    ["met4", 506.230, 857.720], ["met4", 506.230, 1037.720], ["met4", 506.230, 1217.720], ["met4", 533.370, 497.720],
    ["met4", 533.370, 677.720], ["met4", 533.370, 857.720], ["met4", 560.510, 497.720], ["met4", 560.510, 677.720],
    ["met4", 560.510, 857.720], ["met4", 587.650, 497.720], ["met4", 587.650, 677.720], ["met4", 587.650, 857.720],
    ["met4", 614.790, 497.720], ["met4", 614.790, 677.720], ["met4", 614.790, 857.720], ["met4", 641.930, 497.720],
    ["met4", 641.930, 677.720], ["met4", 641.930, 857.720], ["met4", 669.070, 497.720], ["met4", 669.070, 677.720],
    ["met4", 669.070, 857.720], ["met4", 696.210, 497.720], ["met4", 696.210, 677.720], ["met4", 696.210, 857.720],
    ["met4", 723.350, 497.720], ["met4", 723.350, 677.720], ["met4", 723.350, 857.720], ["met4", 750.490, 497.720],
    ["met4", 750.490, 677.720], ["met4", 750.490, 857.720], ["met4", 777.630, 497.720], ["met4", 777.630, 677.720],
    ["met4", 777.630, 857.720], ["met4", 804.770, 497.720], ["met4", 804.770, 677.720], ["met4", 804.770, 857.720],
    ["met4", 831.910, 497.720], ["met4", 831.910, 677.720], ["met4", 831.910, 857.720], ["met4", 859.050, 497.720],
    ["met4", 859.050, 677.720], ["met4", 859.050, 857.720], ["met4", 886.190, 497.720], ["met4", 886.190, 677.720],
    ["met4", 886.190, 857.720], ["met4", 913.330, 497.720], ["met4", 913.330, 677.720], ["met4", 913.330, 857.720],
    ["met4", 940.470, 497.720], ["met4", 940.470, 677.720], ["met4", 940.470, 857.720], ["met4", 967.610, 497.720],
    ["met4", 967.610, 677.720], ["met4", 967.610, 857.720], ["met4", 994.750, 137.720], ["met4", 994.750, 317.720],
    ["met4", 994.750, 497.720], ["met4", 994.750, 677.720], ["met4", 994.750, 857.720], ["met4", 994.750, 1037.720],
    ["met4", 994.750, 1217.720], ["met4", 1021.890, 137.720], ["met4", 1021.890, 317.720], ["met4", 1021.890, 497.720],
    ["met4", 1021.890, 677.720], ["met4", 1021.890, 857.720], ["met4", 1021.890, 1037.720], ["met4", 1021.890, 1217.720],
    ["met4", 1049.030, 497.720], ["met4", 1049.030, 677.720], ["met4", 1049.030, 857.720], ["met4", 1076.170, 497.720],
    ["met4", 1076.170, 677.720], ["met4", 1076.170, 857.720], ["met4", 1103.310, 497.720], ["met4", 1103.310, 677.720],
    ["met4", 1103.310, 857.720], ["met4", 1130.450, 497.720], ["met4", 1130.450, 677.720], ["met4", 1130.450, 857.720],
    ["met4", 1157.590, 497.720], ["met4", 1157.590, 677.720], ["met4", 1157.590, 857.720], ["met4", 1184.730, 497.720],
    ["met4", 1184.730, 677.720], ["met4", 1184.730, 857.720], ["met4", 1211.870, 497.720], ["met4", 1211.870, 677.720],
    ["met4", 1211.870, 857.720], ["met4", 1239.010, 497.720], ["met4", 1239.010, 677.720], ["met4", 1239.010, 857.720],
    ["met4", 1266.150, 497.720], ["met4", 1266.150, 677.720], ["met4", 1266.150, 857.720], ["met4", 1293.290, 497.720],
    ["met4", 1293.290, 677.720], ["met4", 1293.290, 857.720], ["met4", 1320.430, 497.720], ["met4", 1320.430, 677.720],
    ["met4", 1320.430, 857.720], ["met4", 1347.570, 497.720], ["met4", 1347.570, 677.720], ["met4", 1347.570, 857.720],
    ["met4", 1374.710, 497.720], ["met4", 1374.710, 677.720], ["met4", 1374.710, 857.720], ["met4", 1401.850, 497.720],
    ["met4", 1401.850, 677.720], ["met4", 1401.850, 857.720], ["met4", 1428.990, 497.720], ["met4", 1428.990, 677.720],
    ["met4", 1428.990, 857.720], ["met4", 1456.130, 497.720], ["met4", 1456.130, 677.720], ["met4", 1456.130, 857.720],
    ["met4", 1483.270, 497.720], ["met4", 1483.270, 677.720], ["met4", 1483.270, 857.720], ["met4", 1510.410, 137.720],
    ["met4", 1510.410, 317.720], ["met4", 1510.410, 497.720], ["met4", 1510.410, 677.720], ["met4", 1510.410, 857.720],
    ["met4", 1510.410, 1037.720], ["met4", 1510.410, 1217.720], ["met4", 1537.550, 137.720], ["met4", 1537.550, 317.720],
    ["met4", 1537.550, 1037.720], ["met4", 1537.550, 1217.720],
]

