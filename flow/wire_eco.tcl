# SLOW NETS ON THE ROUTED LAYOUT
# The flow's finish with every slow net routed again alone (eco_reroute_slow)
source $::env(PROJECT_FLOW)/respin/eco_steps.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ECO_INPUT)
set ::eco_block [ord::get_db_block]
eco_routing_setup
eco_reroute_slow $::env(ECO_REPORT)
write_db $::env(ECO_OUTPUT)
