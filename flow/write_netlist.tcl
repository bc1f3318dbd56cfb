source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# Physical-only cells carry no function for the equivalence check
write_verilog $::env(RESULTS_DIR)/3_place.v
