# REPAIR COUNTS
test_net_repair_report "repair at the global route" $::test_net_before

# ANTENNAS
# No diode can join a net under dont_touch, so the test pins' nets are freed first
foreach port {scan_en test_mode} {
  foreach net [dict get [test_net_tree $port] nets] {
    $net setDoNotTouch 0
  }
}
repair_antennas -diode_only -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -digits 3
test_net_slew_report "global route" global_routing
