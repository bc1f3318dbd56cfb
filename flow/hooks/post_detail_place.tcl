write_def $::env(RESULTS_DIR)/3_place.def

# SPARE MAP
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set map [open $::env(RESULTS_DIR)/spare_cells.csv w]
puts $map "instance,cell,group,x_um,y_um,clock"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  set clock ""
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin != "NULL"} {
    set clock [[$clock_pin getNet] getName]
  }
  lassign [$inst getLocation] x y
  puts $map [format "%s,%s,%s,%.3f,%.3f,%s" [$inst getName] [[$inst getMaster] getName] $group \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock]
}
close $map

# TIMING
# The constraints carry the 5 % derate; the worst setup is at the slow corner.
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 3

# Register to register
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -digits 3
