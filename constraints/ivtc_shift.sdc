# SHIFT MODE OF THE 82.5 MHZ REVISIONS
set max_delay 12.0
source [file join [file dirname [info script]] shift.sdc]
