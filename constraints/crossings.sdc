# CLOCK CROSSINGS
# max_delay comes from the revision's file of the mode
# The clocks are asynchronous. Only the config word (ring to core), the status word (core to
# ring) and their request and acknowledge cross, each word held stable while its synchronized
# qualifier settles, so every path between the clocks is bounded instead of timed.
set_max_delay $max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Hold between asynchronous clocks has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# ASYNCHRONOUS RESETS
# Both reset pins assert asynchronously and release through synchronizers in each domain, so
# their paths are bounded rather than timed against a clock.
set_max_delay $max_delay -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]

# Hold from an asynchronous pin has no meaning
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
