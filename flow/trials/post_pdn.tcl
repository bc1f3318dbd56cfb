# MEMORIES ON THEIR SIDE
# The supply join reaches a memory through the met3 bars of its ring, which run upright in a
# memory turned by 90 degrees, so that memory would stop the join. Its supply pins are taken
# off the grid nets while the others are joined, and its ring stays unjoined in a trial.
set block [ord::get_db_block]
set turned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK" || [$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net isSpecial]} {
      lappend turned $iterm $net
      $iterm disconnect
    }
  }
  utl::warn FLW 989 "Supply ring of [$inst getName] is not joined to the grid."
}

source $::env(PROJECT_FLOW)/memory_supply.tcl

foreach {iterm net} $turned {
  $iterm connect $net
}
write_def $::env(RESULTS_DIR)/2_floorplan.def

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    utl::warn FLW 990 "Grid check of $net: $message"
  }
}
