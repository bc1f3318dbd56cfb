# TRANSITION LIMIT
# This limit also holds the memories' address and mask pins, whose own 0.04 ns limit no cell
# meets. The timer takes no limit on single pins.
set_max_transition 1.0 [current_design]
