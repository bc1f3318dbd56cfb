# ANTENNAS LEFT BY THE ROUTER
# The stock rounds leave a few long nets near the memories over the ratio, where they keep
# choosing bridges that do not help; diodes alone, with the margin of the global route, cure them.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas -diode_only -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route {*}$::all_args
}
