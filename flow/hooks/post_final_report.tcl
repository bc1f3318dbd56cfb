# SHIFT MODE
source $::env(PROJECT_FLOW)/hooks/shift_mode.tcl

# TEST PINS
source $::env(PROJECT_FLOW)/test_net_report.tcl
test_net_slew_report "final" spef
