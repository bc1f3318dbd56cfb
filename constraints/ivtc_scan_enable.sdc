# SCAN ENABLE CHECK OF THE 82.5 MHZ REVISIONS
source [file join [file dirname [info script]] ivtc_shift.sdc]
source [file join [file dirname [info script]] scan_enable.sdc]
