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
    ["met4", 36.340, 595.880], ["met4", 36.340, 775.880], ["met4", 36.340, 955.880], ["met4", 63.480, 595.880],
    ["met4", 63.480, 775.880], ["met4", 63.480, 955.880], ["met4", 90.620, 595.880], ["met4", 90.620, 775.880],
    ["met4", 90.620, 955.880], ["met4", 117.760, 595.880], ["met4", 117.760, 775.880], ["met4", 117.760, 955.880],
    ["met4", 144.900, 595.880], ["met4", 144.900, 775.880], ["met4", 144.900, 955.880], ["met4", 172.040, 595.880],
    ["met4", 172.040, 775.880], ["met4", 172.040, 955.880], ["met4", 199.180, 595.880], ["met4", 199.180, 775.880],
    ["met4", 199.180, 955.880], ["met4", 226.320, 595.880], ["met4", 226.320, 775.880], ["met4", 226.320, 955.880],
    ["met4", 253.460, 595.880], ["met4", 253.460, 775.880], ["met4", 253.460, 955.880], ["met4", 280.600, 595.880],
    ["met4", 280.600, 775.880], ["met4", 280.600, 955.880], ["met4", 307.740, 595.880], ["met4", 307.740, 775.880],
    ["met4", 307.740, 955.880], ["met4", 334.880, 595.880], ["met4", 334.880, 775.880], ["met4", 334.880, 955.880],
    ["met4", 362.020, 595.880], ["met4", 362.020, 775.880], ["met4", 362.020, 955.880], ["met4", 389.160, 595.880],
    ["met4", 389.160, 775.880], ["met4", 389.160, 955.880], ["met4", 416.300, 595.880], ["met4", 416.300, 775.880],
    ["met4", 416.300, 955.880], ["met4", 443.440, 595.880], ["met4", 443.440, 775.880], ["met4", 443.440, 955.880],
    ["met4", 470.580, 55.880], ["met4", 470.580, 235.880], ["met4", 470.580, 415.880], ["met4", 470.580, 595.880],
    ["met4", 470.580, 775.880], ["met4", 470.580, 955.880], ["met4", 470.580, 1135.880], ["met4", 470.580, 1315.880],
    ["met4", 497.720, 55.880], ["met4", 497.720, 235.880], ["met4", 497.720, 415.880], ["met4", 497.720, 595.880],
    ["met4", 497.720, 775.880], ["met4", 497.720, 955.880], ["met4", 497.720, 1135.880], ["met4", 497.720, 1315.880],
    ["met4", 524.860, 55.880], ["met4", 524.860, 235.880], ["met4", 524.860, 415.880], ["met4", 524.860, 595.880],
    ["met4", 524.860, 775.880], ["met4", 524.860, 955.880], ["met4", 524.860, 1135.880], ["met4", 524.860, 1315.880],
    ["met4", 552.000, 55.880], ["met4", 552.000, 235.880], ["met4", 552.000, 415.880], ["met4", 552.000, 595.880],
    ["met4", 552.000, 775.880], ["met4", 552.000, 955.880], ["met4", 552.000, 1135.880], ["met4", 552.000, 1315.880],
    ["met4", 579.140, 595.880], ["met4", 579.140, 775.880], ["met4", 579.140, 955.880], ["met4", 606.280, 595.880],
    ["met4", 606.280, 775.880], ["met4", 606.280, 955.880], ["met4", 633.420, 595.880], ["met4", 633.420, 775.880],
    ["met4", 633.420, 955.880], ["met4", 660.560, 595.880], ["met4", 660.560, 775.880], ["met4", 660.560, 955.880],
    ["met4", 687.700, 595.880], ["met4", 687.700, 775.880], ["met4", 687.700, 955.880], ["met4", 714.840, 595.880],
    ["met4", 714.840, 775.880], ["met4", 714.840, 955.880], ["met4", 741.980, 595.880], ["met4", 741.980, 775.880],
    ["met4", 741.980, 955.880], ["met4", 769.120, 595.880], ["met4", 769.120, 775.880], ["met4", 769.120, 955.880],
    ["met4", 796.260, 595.880], ["met4", 796.260, 775.880], ["met4", 796.260, 955.880], ["met4", 823.400, 595.880],
    ["met4", 823.400, 775.880], ["met4", 823.400, 955.880], ["met4", 850.540, 595.880], ["met4", 850.540, 775.880],
    ["met4", 850.540, 955.880], ["met4", 877.680, 595.880], ["met4", 877.680, 775.880], ["met4", 877.680, 955.880],
    ["met4", 904.820, 595.880], ["met4", 904.820, 775.880], ["met4", 904.820, 955.880], ["met4", 931.960, 595.880],
    ["met4", 931.960, 775.880], ["met4", 931.960, 955.880], ["met4", 959.100, 595.880], ["met4", 959.100, 775.880],
    ["met4", 959.100, 955.880], ["met4", 986.240, 595.880], ["met4", 986.240, 775.880], ["met4", 986.240, 955.880],
    ["met4", 1013.380, 55.880], ["met4", 1013.380, 235.880], ["met4", 1013.380, 415.880], ["met4", 1013.380, 595.880],
    ["met4", 1013.380, 775.880], ["met4", 1013.380, 955.880], ["met4", 1040.520, 55.880], ["met4", 1040.520, 235.880],
    ["met4", 1040.520, 415.880], ["met4", 1040.520, 595.880], ["met4", 1040.520, 775.880], ["met4", 1040.520, 955.880],
    ["met4", 1040.520, 1135.880], ["met4", 1040.520, 1315.880], ["met4", 1067.660, 55.880], ["met4", 1067.660, 235.880],
    ["met4", 1067.660, 415.880], ["met4", 1067.660, 595.880], ["met4", 1067.660, 775.880], ["met4", 1067.660, 955.880],
    ["met4", 1067.660, 1135.880], ["met4", 1067.660, 1315.880], ["met4", 1094.800, 55.880], ["met4", 1094.800, 235.880],
    ["met4", 1094.800, 415.880], ["met4", 1094.800, 595.880], ["met4", 1094.800, 775.880], ["met4", 1094.800, 955.880],
    ["met4", 1094.800, 1135.880], ["met4", 1094.800, 1315.880], ["met4", 1121.940, 595.880], ["met4", 1121.940, 775.880],
    ["met4", 1121.940, 955.880], ["met4", 1149.080, 595.880], ["met4", 1149.080, 775.880], ["met4", 1149.080, 955.880],
    ["met4", 1176.220, 595.880], ["met4", 1176.220, 775.880], ["met4", 1176.220, 955.880], ["met4", 1203.360, 595.880],
    ["met4", 1203.360, 775.880], ["met4", 1203.360, 955.880], ["met4", 1230.500, 595.880], ["met4", 1230.500, 775.880],
    ["met4", 1230.500, 955.880], ["met4", 1257.640, 595.880], ["met4", 1257.640, 775.880], ["met4", 1257.640, 955.880],
    ["met4", 1284.780, 595.880], ["met4", 1284.780, 775.880], ["met4", 1284.780, 955.880], ["met4", 1311.920, 595.880],
    ["met4", 1311.920, 775.880], ["met4", 1311.920, 955.880], ["met4", 1339.060, 595.880], ["met4", 1339.060, 775.880],
    ["met4", 1339.060, 955.880], ["met4", 1366.200, 595.880], ["met4", 1366.200, 775.880], ["met4", 1366.200, 955.880],
    ["met4", 1393.340, 595.880], ["met4", 1393.340, 775.880], ["met4", 1393.340, 955.880], ["met4", 1420.480, 955.880],
    ["met4", 1447.620, 955.880], ["met4", 1474.760, 955.880], ["met4", 1501.900, 955.880], ["met4", 1529.040, 955.880],
    ["met4", 1556.180, 955.880], ["met4", 1583.320, 55.880], ["met4", 1583.320, 235.880], ["met4", 1583.320, 415.880],
    ["met4", 1583.320, 955.880], ["met4", 1583.320, 1135.880], ["met4", 1583.320, 1315.880], ["met4", 1610.460, 55.880],
    ["met4", 1610.460, 235.880], ["met4", 1610.460, 415.880], ["met4", 1610.460, 955.880], ["met4", 1610.460, 1135.880],
    ["met4", 1610.460, 1315.880], ["met4", 1637.600, 55.880], ["met4", 1637.600, 235.880], ["met4", 1637.600, 415.880],
    ["met4", 1637.600, 955.880], ["met4", 1637.600, 1135.880], ["met4", 1637.600, 1315.880], ["met4", 1664.740, 55.880],
    ["met4", 1664.740, 235.880], ["met4", 1664.740, 415.880], ["met4", 1664.740, 955.880], ["met4", 1664.740, 1135.880],
    ["met4", 1664.740, 1315.880], ["met4", 1691.880, 955.880], ["met4", 1719.020, 955.880], ["met4", 1746.160, 955.880],
    ["met4", 1773.300, 955.880], ["met4", 1800.440, 955.880], ["met4", 1827.580, 955.880], ["met4", 1854.720, 955.880],
    ["met4", 1881.860, 955.880], ["met4", 1909.000, 955.880], ["met4", 1936.140, 955.880], ["met4", 1963.280, 955.880],
    ["met4", 1990.420, 955.880], ["met4", 2017.560, 955.880], ["met4", 2044.700, 955.880], ["met4", 2071.840, 955.880],
    ["met4", 2098.980, 595.880], ["met4", 2098.980, 775.880], ["met4", 2098.980, 955.880],
]
sources.VSS = [
    ["met4", 22.770, 505.880], ["met4", 22.770, 685.880], ["met4", 22.770, 865.880], ["met4", 49.910, 505.880],
    ["met4", 49.910, 685.880], ["met4", 49.910, 865.880], ["met4", 77.050, 505.880], ["met4", 77.050, 685.880],
    ["met4", 77.050, 865.880], ["met4", 104.190, 505.880], ["met4", 104.190, 685.880], ["met4", 104.190, 865.880],
    ["met4", 131.330, 505.880], ["met4", 131.330, 685.880], ["met4", 131.330, 865.880], ["met4", 158.470, 505.880],
    ["met4", 158.470, 685.880], ["met4", 158.470, 865.880], ["met4", 185.610, 505.880], ["met4", 185.610, 685.880],
    ["met4", 185.610, 865.880], ["met4", 212.750, 505.880], ["met4", 212.750, 685.880], ["met4", 212.750, 865.880],
    ["met4", 239.890, 505.880], ["met4", 239.890, 685.880], ["met4", 239.890, 865.880], ["met4", 267.030, 505.880],
    ["met4", 267.030, 685.880], ["met4", 267.030, 865.880], ["met4", 294.170, 505.880], ["met4", 294.170, 685.880],
    ["met4", 294.170, 865.880], ["met4", 321.310, 505.880], ["met4", 321.310, 685.880], ["met4", 321.310, 865.880],
    ["met4", 348.450, 505.880], ["met4", 348.450, 685.880], ["met4", 348.450, 865.880], ["met4", 375.590, 505.880],
    ["met4", 375.590, 685.880], ["met4", 375.590, 865.880], ["met4", 402.730, 505.880], ["met4", 402.730, 685.880],
    ["met4", 402.730, 865.880], ["met4", 429.870, 505.880], ["met4", 429.870, 685.880], ["met4", 429.870, 865.880],
    ["met4", 457.010, 505.880], ["met4", 457.010, 685.880], ["met4", 457.010, 865.880], ["met4", 484.150, 145.880],
    ["met4", 484.150, 325.880], ["met4", 484.150, 505.880], ["met4", 484.150, 685.880], ["met4", 484.150, 865.880],
    ["met4", 484.150, 1045.880], ["met4", 484.150, 1225.880], ["met4", 484.150, 1405.880], ["met4", 511.290, 145.880],
    ["met4", 511.290, 325.880], ["met4", 511.290, 505.880], ["met4", 511.290, 685.880], ["met4", 511.290, 865.880],
    ["met4", 511.290, 1045.880], ["met4", 511.290, 1225.880], ["met4", 511.290, 1405.880], ["met4", 538.430, 145.880],
    ["met4", 538.430, 325.880], ["met4", 538.430, 505.880], ["met4", 538.430, 685.880], ["met4", 538.430, 865.880],
    ["met4", 538.430, 1045.880], ["met4", 538.430, 1225.880], ["met4", 538.430, 1405.880], ["met4", 565.570, 505.880],
    ["met4", 565.570, 685.880], ["met4", 565.570, 865.880], ["met4", 592.710, 505.880], ["met4", 592.710, 685.880],
    ["met4", 592.710, 865.880], ["met4", 619.850, 505.880], ["met4", 619.850, 685.880], ["met4", 619.850, 865.880],
    ["met4", 646.990, 505.880], ["met4", 646.990, 685.880], ["met4", 646.990, 865.880], ["met4", 674.130, 505.880],
    ["met4", 674.130, 685.880], ["met4", 674.130, 865.880], ["met4", 701.270, 505.880], ["met4", 701.270, 685.880],
    ["met4", 701.270, 865.880], ["met4", 728.410, 505.880], ["met4", 728.410, 685.880], ["met4", 728.410, 865.880],
    ["met4", 755.550, 505.880], ["met4", 755.550, 685.880], ["met4", 755.550, 865.880], ["met4", 782.690, 505.880],
    ["met4", 782.690, 685.880], ["met4", 782.690, 865.880], ["met4", 809.830, 505.880], ["met4", 809.830, 685.880],
    ["met4", 809.830, 865.880], ["met4", 836.970, 505.880], ["met4", 836.970, 685.880], ["met4", 836.970, 865.880],
    ["met4", 864.110, 505.880], ["met4", 864.110, 685.880], ["met4", 864.110, 865.880], ["met4", 891.250, 505.880],
    ["met4", 891.250, 685.880], ["met4", 891.250, 865.880], ["met4", 918.390, 505.880], ["met4", 918.390, 685.880],
    ["met4", 918.390, 865.880], ["met4", 945.530, 505.880], ["met4", 945.530, 685.880], ["met4", 945.530, 865.880],
    ["met4", 972.670, 505.880], ["met4", 972.670, 685.880], ["met4", 972.670, 865.880], ["met4", 999.810, 505.880],
    ["met4", 999.810, 685.880], ["met4", 999.810, 865.880], ["met4", 1026.950, 145.880], ["met4", 1026.950, 325.880],
    ["met4", 1026.950, 505.880], ["met4", 1026.950, 685.880], ["met4", 1026.950, 865.880], ["met4", 1026.950, 1045.880],
    ["met4", 1026.950, 1225.880], ["met4", 1026.950, 1405.880], ["met4", 1054.090, 145.880], ["met4", 1054.090, 325.880],
    ["met4", 1054.090, 505.880], ["met4", 1054.090, 685.880], ["met4", 1054.090, 865.880], ["met4", 1054.090, 1045.880],
    ["met4", 1054.090, 1225.880], ["met4", 1054.090, 1405.880], ["met4", 1081.230, 145.880], ["met4", 1081.230, 325.880],
    ["met4", 1081.230, 505.880], ["met4", 1081.230, 685.880], ["met4", 1081.230, 865.880], ["met4", 1081.230, 1045.880],
    ["met4", 1081.230, 1225.880], ["met4", 1081.230, 1405.880], ["met4", 1108.370, 505.880], ["met4", 1108.370, 685.880],
    ["met4", 1108.370, 865.880], ["met4", 1108.370, 1045.880], ["met4", 1108.370, 1225.880], ["met4", 1108.370, 1405.880],
    ["met4", 1135.510, 505.880], ["met4", 1135.510, 685.880], ["met4", 1135.510, 865.880], ["met4", 1162.650, 505.880],
    ["met4", 1162.650, 685.880], ["met4", 1162.650, 865.880], ["met4", 1189.790, 505.880], ["met4", 1189.790, 685.880],
    ["met4", 1189.790, 865.880], ["met4", 1216.930, 505.880], ["met4", 1216.930, 685.880], ["met4", 1216.930, 865.880],
    ["met4", 1244.070, 505.880], ["met4", 1244.070, 685.880], ["met4", 1244.070, 865.880], ["met4", 1271.210, 505.880],
    ["met4", 1271.210, 685.880], ["met4", 1271.210, 865.880], ["met4", 1298.350, 505.880], ["met4", 1298.350, 685.880],
    ["met4", 1298.350, 865.880], ["met4", 1325.490, 505.880], ["met4", 1325.490, 685.880], ["met4", 1325.490, 865.880],
    ["met4", 1352.630, 505.880], ["met4", 1352.630, 685.880], ["met4", 1352.630, 865.880], ["met4", 1379.770, 505.880],
    ["met4", 1379.770, 685.880], ["met4", 1379.770, 865.880], ["met4", 1406.910, 505.880], ["met4", 1406.910, 685.880],
    ["met4", 1406.910, 865.880], ["met4", 1596.890, 145.880], ["met4", 1596.890, 325.880], ["met4", 1596.890, 1045.880],
    ["met4", 1596.890, 1225.880], ["met4", 1596.890, 1405.880], ["met4", 1624.030, 145.880], ["met4", 1624.030, 325.880],
    ["met4", 1624.030, 1045.880], ["met4", 1624.030, 1225.880], ["met4", 1624.030, 1405.880], ["met4", 1651.170, 145.880],
    ["met4", 1651.170, 325.880], ["met4", 1651.170, 1045.880], ["met4", 1651.170, 1225.880], ["met4", 1651.170, 1405.880],
    ["met4", 2112.550, 505.880], ["met4", 2112.550, 685.880], ["met4", 2112.550, 865.880],
]

