# SCAN ENABLE CHECK OF THE 100 MHZ GRADE
source [file join [file dirname [info script]] ivtc_100_shift.sdc]
source [file join [file dirname [info script]] scan_enable.sdc]
