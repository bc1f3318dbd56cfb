source $::env(PROJECT_FLOW)/launch_flags.tcl
source $::env(PROJECT_FLOW)/spares.tcl
source $::env(PROJECT_FLOW)/scan_stitch.tcl
global_connect
estimate_parasitics -placement
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
