# LAUNCH STAGE FLAG REGISTER
# The metal-only splice rule halves the edit penalty by this register's two bits in front of
# the edit adder, so the register stands beside the edit register rather than beside its own
# input logic. Detailed placement legalises it, and repair buffers its longer input.
set block [ord::get_db_block]
set edit {}
set flags {}
foreach inst [$block getInsts] {
  if {[regexp {^u_dec[./]read_edit\\?\[} [$inst getName]]} {
    lappend edit [$inst getLocation]
  } elseif {[regexp {^u_dec[./]launch_flags\\?\[} [$inst getName]]} {
    lappend flags $inst
  }
}
if {[llength $edit] == 0 || [llength $flags] != 2} {
  utl::error FLW 975 "Found [llength $edit] edit and [llength $flags] launch flag registers."
}
set x [expr {round([tcl::mathop::+ {*}[lmap point $edit {lindex $point 0}]] / double([llength $edit]))}]
set y [expr {round([tcl::mathop::+ {*}[lmap point $edit {lindex $point 1}]] / double([llength $edit]))}]
foreach inst $flags {
  $inst setLocation $x $y
  utl::info FLW 976 "[$inst getName] moved beside the edit register"
}
