# SHIFT MODE
source $::env(PROJECT_FLOW)/hooks/shift_mode.tcl
