kind = "block"
kit = "sky130hd"
cells = 76000                  # ceiling at twice the 38,000 placed cells planned

# CORNERS
[[corner]]
name = "ss_100C_1v60"
role = "slow"
[[corner]]
name = "tt_025C_1v80"
role = "typical"
[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# CLOCKS
[timing]
max_delay_ns = 10.0            # crossings and asynchronous inputs, one core_clk period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 10.0               # 100 MHz grade
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0               # 20 MHz
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # 25 MHz scan shift
uncertainty_ns = [0.05, 0.36]

# PORTS
# The neighbours run at the grade's clock too, so the west and east budgets keep their share of
# the period at 82.5 MHz (4.8 and 6.0 of 12.12 ns), rounded up to 40 % and 50 %. The ring keeps
# its own clock and budget.
[[timing.port]]
name = "det_in_*"              # frame-store DMA, west
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "rec_in_*"              # frame-store DMA, west
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "cmd_out_*"             # frame-store DMA, west
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "enc_out_*"             # encoder front end, east
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "ring_in_*"             # register ring, north
modes = ["func"]
input_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "ring_out_*"            # register ring, north
modes = ["func"]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

# LAYOUT
[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"             # met5 is the chip grid's
top_supply_layer = "met4"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_det_samples_per_kcycle"
min = 990

[[goal]]
figure = "bench_enc_pixels_per_kcycle"
min = 990

[[goal]]
figure = "bench_rec_latency_max_cycles"
max = 8

[[goal]]
figure = "bench_decision_delay_fields"
min = 32
max = 32

# OUTLINE
# 46% utilization at the second RTL freeze (clock gates in the RTL): 351,900 um2 of cells and
# taps at placement need 765,000 um2 of free core, which with the macros' 1,898,163 um2 gives a
# 1.5:1 core of 1,998.7 x 1,332.5 um; the bound allows a core margin of up to 9 um (a die of
# 2,016.7 x 1,350.5 um). At the first freeze (395,807 um2) the bound was 2,830,000 um2.
[[goal]]
figure = "die_area_um2"
max = 2723000
