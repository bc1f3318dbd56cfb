# The own check of scan_en's switching between shift and capture: shift mode at its own period and
# port budgets, with scan_en free and test_mode held at 1 as both modes hold it. The revision's
# file sources its shift mode before this one.

# SCAN ENABLE
# Chain 8 shifts on ring_clk, so the tester drives scan_en against ring_clk too, as it drives
# scan_in[8]. Each scan flop's scan enable is timed from the clock of its own flop, and each clock
# gate's test enable from the clock at the gate's CLK pin.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$ring_outside -add_delay -min 0.0 [get_ports scan_en]
set_input_delay {*}$ring_outside -add_delay -max [expr {0.4 * $ring_period}] [get_ports scan_en]
