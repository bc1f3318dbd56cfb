source $::env(PROJECT_FLOW)/memory_supply.tcl
write_def $::env(RESULTS_DIR)/2_floorplan.def

foreach net {VDD VSS} {
  check_power_grid -net $net
}
