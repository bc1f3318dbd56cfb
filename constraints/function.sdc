set core_period 12.12
set ring_period 50.0
set west_budget 4.8
set east_budget 6.0
set ring_budget 20.0
set here [file dirname [info script]]

source [file join $here clocks.sdc]

# FUNCTION MODE
# Scan shift and test mode are off in operation
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join $here ports.sdc]
source [file join $here crossings.sdc]
source [file join $here limits.sdc]
