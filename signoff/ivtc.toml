include = "signoff/ivtc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/ivtc.v"
def = "build/flow/results/sky130hd/ivtc/base/6_final.def"
gds = "build/flow/results/sky130hd/ivtc/base/6_final.gds"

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

# PORTS
# Clocks, resets and the test controls have no locked budget; in shift mode every port is held
# to the scan ports' share of the period.
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20
