# Function mode. The revision's file sets core_period, west_budget, east_budget and max_delay
# (the bound on crossings and asynchronous inputs) before it sources this one.
set ring_period 50.0
set ring_budget 20.0
set here [file dirname [info script]]

source [file join $here clocks.sdc]

# FUNCTION MODE
# Scan shift and test mode are off in operation
set_case_analysis 0 [get_ports {scan_en test_mode}]

source [file join $here ports.sdc]
source [file join $here crossings.sdc]
source [file join $here limits.sdc]
