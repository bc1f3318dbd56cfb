# SHIFT MODE OF THE 100 MHZ GRADE
source [file join [file dirname [info script]] grade_100.sdc]
set max_delay $grade_max_delay
source [file join [file dirname [info script]] shift.sdc]
