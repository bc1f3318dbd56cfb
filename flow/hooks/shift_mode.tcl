# STAGE
# Shift holds test_mode and scan_en at 1 at its own period, which the function constraints never
# time. Its hold is repaired here until the layout is routed, and only reported after that.
set routed [expr {[[[ord::get_db_block] findNet core_clk] getWire] != "NULL"}]

# The final report reads only the written constraints, so the port budgets need the tree marked
# as built again
set ::clock_tree_built 1

# A load set by the constraints is timed wrongly until the parasitics are read again
proc update_parasitics {routed} {
  if {$routed} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
  } else {
    estimate_parasitics -placement
  }
}

# SHIFT CONSTRAINTS
read_sdc $::env(SHIFT_CONSTRAINTS)
update_parasitics $routed
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3

# HOLD REPAIR
if {!$routed} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
  detailed_placement
  check_placement -verbose
  update_parasitics $routed
  report_worst_slack -min -digits 3
}

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
utl::info FLW 977 [format "Shift mode worst slack: setup %.3f ns, hold %.3f ns" $setup $hold]
if {$setup < 0 || $hold < 0} {
  utl::warn FLW 978 "Shift mode misses its timing"
}

# FUNCTION CONSTRAINTS
read_sdc $::env(FLOW_CONSTRAINTS)
update_parasitics $routed
