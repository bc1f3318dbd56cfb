# DENSITY CAPS
# The shelf's caps hold for global placement only
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(PROJECT_FLOW)/launch_flags.tcl
source $::env(PROJECT_FLOW)/spares.tcl
source $::env(PROJECT_FLOW)/scan_stitch.tcl
global_connect
estimate_parasitics -placement
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
