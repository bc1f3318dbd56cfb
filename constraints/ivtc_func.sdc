# FUNCTION MODE OF THE 82.5 MHZ REVISIONS (the base and the respin)
set core_period 12.12
set west_budget 4.8
set east_budget 6.0
set max_delay 12.0
source [file join [file dirname [info script]] function.sdc]
