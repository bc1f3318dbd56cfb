# SPLICE RULE
# A band trellis with both band flags set pays half the edit penalty. The launch stage's flag
# register selects between PENALTY and PENALTY >> 1 in front of the edit adder. Each spare is
# the free one of its kind nearest the logic that it joins.
source $::env(PROJECT_FLOW)/respin/eco_steps.tcl
read_db $::env(ECO_INPUT)
set ::eco_block [ord::get_db_block]
eco_routing_setup
set_thread_count $::env(NUM_CORES)
global_route -start_incremental

# BOTH FLAGS
set flags {}
foreach bit {0 1} {
  lappend flags [eco_pin_net [eco_register "u_dec.launch_flags\[$bit\]"] Q]
}

# PENALTY SELECT
# Bit i takes PENALTY[i + 1] when halved, and bit 5 takes 0 from its spare's own tie. The muxes
# stand by the PENALTY register, each flop of which feeds two of them, and their outputs carry
# the bits to the adder. The loads of all six bits move first, so that no mux input is moved
# with them.
set penalties {}
set selected {}
set muxes {}
set penalty_flops [lmap bit {0 1 2 3 4 5} {eco_centre [eco_register "u_dec.field_penalty\[$bit\]"]}]
for {set bit 0} {$bit < 6} {incr bit} {
  set penalty [eco_pin_net [eco_register "u_dec.field_penalty\[$bit\]"] Q]
  set net [eco_new_net "eco_splice_penalty_$bit"]
  set moved [eco_move_loads $penalty $net]
  if {$moved == 0} {
    utl::error FLW 960 "PENALTY bit $bit feeds no logic."
  }
  set mux [eco_pick mux2 $penalty_flops]
  utl::info FLW 961 "PENALTY bit $bit: $moved loads moved behind $mux"
  lappend penalties $penalty
  lappend selected $net
  lappend muxes $mux
}

# The selects are active low: each mux keeps PENALTY[i] on A1 and takes the halved bit on A0.
for {set bit 0} {$bit < 6} {incr bit} {
  set mux [lindex $muxes $bit]
  eco_connect $mux A1 [lindex $penalties $bit]
  if {$bit < 5} {
    eco_connect $mux A0 [lindex $penalties [expr {$bit + 1}]]
  }
  eco_connect $mux X [lindex $selected $bit]
}

# SELECT FANOUT
# The muxes stand round the PENALTY register, each in a group of its own, and the flag register
# may stand several hundred um away. The NAND2 stands by the flag register, and its output goes
# through spare MUX2 buffers no more than 150 um apart to the muxes. There an INV forms the
# select and two more INV, each beside the three muxes of one side, drive the selects, active
# low.
set sides [lsort -integer -index 1 [lmap mux $muxes {list $mux {*}[eco_centre $mux]}]]
set halves [list [lrange $sides 0 2] [lrange $sides 3 5]]
set nand [eco_pick nand2 [concat {*}[lmap flag $flags {eco_net_points $flag}]]]
set invs [lmap half $halves {eco_pick inv [lmap side $half {lrange $side 1 2}]}]
set centres [lmap inv $invs {eco_centre $inv}]
set cluster [list [expr {([lindex $centres 0 0] + [lindex $centres 1 0]) / 2}] \
  [expr {([lindex $centres 0 1] + [lindex $centres 1 1]) / 2}]]
eco_connect $nand A [lindex $flags 0]
eco_connect $nand B [lindex $flags 1]
set carried [eco_repeat [eco_output $nand Y eco_splice_n] $cluster 150 eco_splice_carry]
set middle [eco_pick inv [list $cluster]]
eco_connect $middle A $carried
set splice [eco_output $middle Y eco_splice]
foreach half $halves inv $invs index {0 1} {
  eco_connect $inv A $splice
  set select [eco_output $inv Y eco_splice_n$index]
  foreach side $half {
    eco_connect [lindex $side 0] S $select
  }
}

eco_report_spares $::env(ECO_SPARES) splice
eco_reroute $::env(REPORTS_DIR)
write_db $::env(ECO_OUTPUT)
