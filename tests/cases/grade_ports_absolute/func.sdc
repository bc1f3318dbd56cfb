# The 100 MHz grade's function mode with the 82.5 MHz port budgets in ns (4.8 west, 6.0 east) in
# place of its shares of the period, for a timing run of the grade's layout
set constraints [file join [file dirname [info script]] .. .. .. constraints]
source [file join $constraints grade_100.sdc]
set core_period $grade_period
set west_budget 4.8
set east_budget 6.0
set max_delay $grade_max_delay
source [file join $constraints function.sdc]
