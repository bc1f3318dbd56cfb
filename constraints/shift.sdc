# Scan shift mode. The revision's file sets max_delay (the bound on crossings and asynchronous
# inputs) before it sources this one.
set core_period 40.0
set ring_period 40.0
set here [file dirname [info script]]

# The tester drives and strobes every port at 40% of the shift period
set west_budget [expr {0.4 * $core_period}]
set east_budget [expr {0.4 * $core_period}]
set ring_budget [expr {0.4 * $ring_period}]

source [file join $here clocks.sdc]

# SHIFT MODE
# Scan shift with the reset synchronizers bypassed and every clock gate open
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join $here ports.sdc]
source [file join $here crossings.sdc]
source [file join $here limits.sdc]
