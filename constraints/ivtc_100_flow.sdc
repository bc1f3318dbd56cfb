# The layout flow of the 100 MHz grade times function mode as its sign-off does
source [file join [file dirname [info script]] ivtc_100_func.sdc]
