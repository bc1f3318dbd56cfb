# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so their delays take twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]
