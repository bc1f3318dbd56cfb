# THE 100 MHZ GRADE
# The only inputs in which the grade differs from the 82.5 MHz base: the core clock's period, the
# shares of it that the west (frame-store DMA) and east (encoder) neighbours take on either side
# of the ports, and the bound on crossings and asynchronous inputs, which is one period. The ring
# and scan shift keep their own clocks and budgets.
set grade_period 10.0
set grade_west_share 0.40
set grade_east_share 0.50
set grade_max_delay $grade_period
