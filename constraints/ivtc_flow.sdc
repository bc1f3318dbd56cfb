set core_period 12.12
set ring_period 50.0
set west_budget 4.8
set east_budget 6.0
set ring_budget 20.0
set here [file dirname [info script]]

# The test pins stay free here, unlike in the sign-off modes, so that placement and repair
# see the shift paths and fix their hold.
source [file join $here clocks.sdc]
source [file join $here ports.sdc]
source [file join $here crossings.sdc]
source [file join $here limits.sdc]
