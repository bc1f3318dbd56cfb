# conb_1 abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The core clock's tree is built by script; the tree builder builds the ring clock
source $::env(CLOCK_TOP_SCRIPT)
set ::env(CTS_ARGS) [list -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets $::clock_tree_nets]
