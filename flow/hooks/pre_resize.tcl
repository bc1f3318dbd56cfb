# TEST PINS
# Both modes hold scan_en and test_mode constant, so placement's repair passes over their nets,
# which are built from their loads after the clock tree.
source $::env(PROJECT_FLOW)/test_net_report.tcl
set ::test_net_before [test_net_census]
