# FUNCTION MODE OF THE 100 MHZ GRADE
source [file join [file dirname [info script]] grade_100.sdc]
set core_period $grade_period
set west_budget [expr {$grade_west_share * $grade_period}]
set east_budget [expr {$grade_east_share * $grade_period}]
set max_delay $grade_max_delay
source [file join [file dirname [info script]] function.sdc]
