# TEST PINS
# Both modes hold scan_en and test_mode constant, so the timer passes over their nets. Their
# buffer trees are built here with the pins free; the next stage reads the constraints again.
unset_case_analysis [get_ports {scan_en test_mode}]

source $::env(PROJECT_FLOW)/test_net_report.tcl
set ::test_net_before [test_net_census]
