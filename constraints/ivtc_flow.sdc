# The layout flow times function mode as the sign-off does. Shift mode is checked, and its hold
# repaired, by a hook of the flow against the shift constraints.
source [file join [file dirname [info script]] ivtc_func.sdc]
