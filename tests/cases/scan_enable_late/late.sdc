source [file join [file dirname [info script]] .. .. .. constraints ivtc_scan_enable.sdc]

# The tester switches scan_en at the end of the shift period, which leaves its tree no time
set_input_delay {*}$core_outside -add_delay -max $core_period [get_ports scan_en]
set_input_delay {*}$ring_outside -add_delay -max $ring_period [get_ports scan_en]
